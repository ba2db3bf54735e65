VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN txffe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560520 216810 ) ;
COMPONENTS 11 ;
    - u_pair0 txffe_pair + FIXED ( 1296 6480 ) N ;
    - u_pair2 txffe_pair + FIXED ( 321408 6480 ) N ;
    - u_pll txffe_pll + FIXED ( 254448 151730 ) N ;
    - u_clocking.u_clock_mux.u_select AO22x2_ASAP7_75t_L + FIXED ( 288252 149310 ) N ;
    - u_lms.u_datapath_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 280000 100000 ) N ;
    - u_lms.tap\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 281000 100000 ) N ;
    - u_reg_port.ack$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 30000 205000 ) N ;
    - u_link0.pair_rb_req$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 120000 200000 ) N ;
    - u_link0.pair_rst_n$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 80000 210000 ) N ;
    - u_link0.centre_lms_seed\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 330480 213840 ) N ;
    - u_link2.pair_rb_req$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 400000 200000 ) N ;
END COMPONENTS
PINS 9 ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 20000 216666 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 34524 216666 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 540000 216666 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 36000 216666 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 37000 216666 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 40284 216666 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 543228 216666 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 47244 216666 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -144 ) ( 12 144 )
        + FIXED ( 48204 216666 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 3 ;
    - core_clock ( u_clocking.u_clock_mux.u_select Y ) ( u_pair0 clk ) ( u_pair2 clk )
      ( u_lms.u_datapath_gate.u_icg CLK ) ( u_link0.pair_rb_req$_DFF_P_ CLK ) ( u_link0.pair_rst_n$_DFF_P_ CLK )
      ( u_link0.centre_lms_seed\[0\]$_DFF_P_ CLK ) ( u_link2.pair_rb_req$_DFF_P_ CLK ) + USE SIGNAL ;
    - lms_clock ( u_lms.u_datapath_gate.u_icg GCLK ) ( u_lms.tap\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( u_reg_port.ack$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
