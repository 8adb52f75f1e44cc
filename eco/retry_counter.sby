[tasks]
prove_patched prove patched
cover_patched cover patched
prove_base prove base

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 4

[engines]
smtbmc yices

[script]
read_slang --top retry_counter_check marlin_pkg.sv apb_regs.sv sync_bit.sv retry_counter_check.sv
prep -top retry_counter_check
chformal -assert -skip 1

[files]
retry_counter_check.sv
patched: ../build/eco1/src/rtl/marlin_pkg.sv
patched: ../build/eco1/src/rtl/apb_regs.sv
patched: ../build/eco1/src/rtl/sync_bit.sv
base: ../rtl/marlin_pkg.sv
base: ../rtl/apb_regs.sv
base: ../rtl/sync_bit.sv
