VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN marlin_cas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 154332 204390 ) ;
COMPONENTS 8 ;
    - u_ctx_store.g_context\[0\].u_sram.g_256x64.u_macro fakeram_256x64 + FIXED ( 22422 160230 ) N ;
    - g_bank\[0\].u_lock_bank.u_sram.g_256x34.u_macro fakeram7_256x34 + FIXED ( 2160 2160 ) FN ;
    - u_ingress.stray_buffer INVx2_ASAP7_75t_L + PLACED ( 12000 10000 ) N ;
    - u_ingress.data_q SDFHx1_ASAP7_75t_L + PLACED ( 40000 60000 ) N ;
    - u_apb_regs.config_q SDFHx1_ASAP7_75t_L + PLACED ( 70000 30000 ) N ;
    - u_mem_port.addr_q SDFHx1_ASAP7_75t_L + PLACED ( 140000 100000 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_L + PLACED ( 72000 30000 ) N ;
    - scan_out_gate_1 AND2x2_ASAP7_75t_L + PLACED ( 140000 90000 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 77166 42 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 34326 42 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 82000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 99000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 99480 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 114000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 114480 42 ) N ;
    - req_tvalid + NET req_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 154290 150000 ) N ;
    - req_tdata[0] + NET req_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 100000 ) N ;
    - req_tdata[1] + NET req_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 120000 ) N ;
    - req_tdata[2] + NET req_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 110000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 23700 2160 ) ( 23700 202230 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 23700 ) ( 152172 23700 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 26300 2160 ) ( 26300 202230 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 26300 ) ( 152172 26300 ) ;
END SPECIALNETS
NETS 11 ;
    - clk ( PIN clk ) ( u_ingress.data_q CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_apb_regs.config_q CLK ) ( u_mem_port.addr_q CLK ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( scan_out_gate_0 B ) ( scan_out_gate_1 B ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress.data_q SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_mem_port.addr_q SI ) + USE SIGNAL ;
    - data_qn ( u_ingress.data_q QN ) ( u_apb_regs.config_q SI ) + USE SIGNAL ;
    - config_qn ( u_apb_regs.config_q QN ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - addr_qn ( u_mem_port.addr_q QN ) ( scan_out_gate_1 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_gate_1 Y ) + USE SIGNAL ;
    - req_tvalid ( PIN req_tvalid ) ( u_ingress.stray_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
