# Gate-level patch of metal revision 1, written for the spare cells.
#
# Signals: "gate:NAME" is a patch gate's output; "qn:REG" is a register's
# QN net (its state inverted, since the scan flops have only QN); "d:REG" is
# the net on a register's D pin in the base; "port:NAME" is an input port as
# the logic sees it, behind its buffers; "pin:INST/PIN" is the net on a pin;
# "lo" and "hi" are the cluster's own ties. Functions: inv, buf, nand2, nor2,
# xor2, xnor2, aoi21, oai21 (A1, A2, B), ao22 (A1, A2, B1, B2), and and2 and
# or2, which take an AO22 with its other inputs tied. A rewire gives a gate's
# output to a register's D pin, or to an input pin of a base cell ("cell"),
# whose present signal it names ("carries").

import sys

APB_RESET = "pin:u_apb_reset.u_bypass/Y"
CORE_RESET = "pin:u_core_reset.u_bypass/Y"
COUNTER = "u_apb_regs.counter_q[6]"
INCREMENT = "u_apb_regs.retry_count_q"
COUNTER_WIDTH = 32
LOAD_GROUP = 8

# In the 1.2 GHz base the carry into bit 31 is one AND2 of the carry into
# bit 30 and bit 30 itself, and bits 30 and 31 each take the exclusive OR of
# their bit and their carry. Those two sums leave too little setup slack for
# an OR after them, so for that base the saturation holds the carry at 0
# instead: bit 30's input to the AND2 becomes bit 30 and not saturate (a
# NOR2 of the inverted bit and saturate). While saturating, bits 3 to 31 are
# all ones, so the two sums are ones, and the registers keep their D nets.
# The AND2 is named as the base's synthesis named it; the map confirms that
# its pin carries bit 30 through an inverter before it connects the pin, and
# the revision's equivalence check proves the result.
CARRY_HOLD = {
    "1g2": {"bits": (30, 31), "pin": "_115064_/B", "bit": 30},
}


def gate(gates, name, function, *inputs):
    gates.append({"name": name, "function": function, "inputs": list(inputs)})
    return f"gate:{name}"


def version(gates, rewires):
    # VERSION reads 0x4341_0101: bit 0 of the read data register is set by
    # the access phase of a read of word 0, as the decode sets any other 1.
    zero = [gate(gates, f"version_zero{pair}", "nor2", f"port:apb_paddr[{2 + 2 * pair}]", f"port:apb_paddr[{3 + 2 * pair}]")
            for pair in range(5)]
    ready = gate(gates, "version_ready", "inv", "qn:u_apb_regs.pready_q")
    waiting = gate(gates, "version_waiting", "nand2", "port:apb_penable", ready)
    read = gate(gates, "version_read", "inv", "port:apb_pwrite")
    low = [gate(gates, "version_and0", "nand2", zero[0], zero[1]),
           gate(gates, "version_and1", "nand2", zero[2], zero[3]),
           gate(gates, "version_and2", "nand2", zero[4], waiting),
           gate(gates, "version_and3", "nand2", read, "port:apb_psel")]
    high = [gate(gates, "version_and4", "nor2", low[0], low[1]),
            gate(gates, "version_and5", "nor2", low[2], low[3])]
    select = gate(gates, "version_select", "and2", high[0], high[1])
    bit = gate(gates, "version_bit", "ao22", "d:u_apb_regs.prdata_q[0]", "d:u_apb_regs.prdata_q[0]", APB_RESET, select)
    rewires.append({"register": "u_apb_regs.prdata_q[0]", "input": bit})


def lock_timeout(gates, rewires):
    # LOCK_TIMEOUT resets to 4096: bit 10 resets to 0 and bit 12 to 1, in
    # the APB register and in its core copy.
    for register, reset, stem in (("u_apb_regs.lock_timeout_q", APB_RESET, "timeout_apb"),
                                  ("u_apb_regs.core_cfg_q", CORE_RESET, "timeout_core")):
        asserted = gate(gates, f"{stem}_reset", "inv", reset)
        clear = gate(gates, f"{stem}_bit10", "and2", f"d:{register}[10]", reset)
        rewires.append({"register": f"{register}[10]", "input": clear})
        set_bit = gate(gates, f"{stem}_bit12", "or2", f"d:{register}[12]", asserted)
        rewires.append({"register": f"{register}[12]", "input": set_bit})


def retry_saturation(gates, rewires, grade):
    # CNT_LOCK_RETRY saturates: a carry out of the 32-bit add sets every bit.
    # The carry is the carry of the low three bits into bit 3, with bits 3
    # to 31 all ones. Register states come inverted from QN.
    count = [f"qn:{COUNTER}[{bit}]" for bit in range(COUNTER_WIDTH)]
    step = [f"qn:{INCREMENT}[{bit}]" for bit in range(3)]

    carry1 = gate(gates, "retry_carry1", "nor2", count[0], step[0])
    carry1_n = gate(gates, "retry_carry1_n", "inv", carry1)
    generate2 = gate(gates, "retry_generate2", "nand2", count[1], step[1])
    propagate2 = gate(gates, "retry_propagate2", "oai21", count[1], step[1], carry1_n)
    carry2_n = gate(gates, "retry_carry2_n", "nand2", generate2, propagate2)
    generate3 = gate(gates, "retry_generate3", "nand2", count[2], step[2])
    propagate3 = gate(gates, "retry_propagate3", "oai21", count[2], step[2], carry2_n)
    carry3 = gate(gates, "retry_carry3", "and2", generate3, propagate3)

    # Bits 3 to 31 all ones, as a tree of NOR2 on inverted and NAND2 on true
    # levels. An odd signal passes a level through an inverter.
    level = count[3:]
    positive = False
    depth = 0
    while len(level) > 1 or not positive:
        function = "nand2" if positive else "nor2"
        stem = f"retry_ones{depth}"
        following = [gate(gates, f"{stem}_{pair}", function, level[2 * pair], level[2 * pair + 1])
                     for pair in range(len(level) // 2)]
        if len(level) % 2:
            following.append(gate(gates, f"{stem}_odd", "inv", level[-1]))
        level = following
        positive = not positive
        depth += 1
    ones = level[0]

    reset = gate(gates, "retry_reset", "and2", CORE_RESET, "qn:u_mbist.reinit_q")
    overflow = gate(gates, "retry_overflow", "and2", ones, carry3)
    saturate = gate(gates, "retry_saturate", "and2", overflow, reset)
    hold = CARRY_HOLD.get(grade)
    for bit in range(COUNTER_WIDTH):
        if bit % LOAD_GROUP == 0:
            fanout = gate(gates, f"retry_saturate_buf{bit // LOAD_GROUP}", "buf", saturate)
        if hold and bit in hold["bits"]:
            continue
        value = gate(gates, f"retry_bit{bit}", "or2", f"d:{COUNTER}[{bit}]", fanout)
        rewires.append({"register": f"{COUNTER}[{bit}]", "input": value})
    if hold:
        held = gate(gates, "retry_carry_hold", "nor2", f"qn:{COUNTER}[{hold['bit']}]", fanout)
        rewires.append({"cell": hold["pin"], "input": held, "carries": f"qn:{COUNTER}[{hold['bit']}]"})


def patch(grade=""):
    gates = []
    rewires = []
    version(gates, rewires)
    lock_timeout(gates, rewires)
    retry_saturation(gates, rewires, grade)
    return gates, rewires


if __name__ == "__main__":
    gates, rewires = patch(sys.argv[1] if len(sys.argv) > 1 else "")
    functions = {}
    for entry in gates:
        functions[entry["function"]] = functions.get(entry["function"], 0) + 1
    registers = sum(1 for rewire in rewires if "register" in rewire)
    print(len(gates), "gates", functions, registers, "registers and", len(rewires) - registers, "cell pins rewired")
