VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN three_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 5 ;
    - cell_a SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - cell_b SDFHx1_ASAP7_75t_R + PLACED ( 2620 1080 ) N ;
    - link_inverter INVx1_ASAP7_75t_R + PLACED ( 4240 1080 ) N ;
    - cell_c SDFHx1_ASAP7_75t_L + PLACED ( 4564 1080 ) N ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 6184 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( cell_a CLK ) ( cell_b CLK ) ( cell_c CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( cell_a SE ) ( cell_b SE ) ( cell_c SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( cell_a SI ) + USE SIGNAL ;
    - a_qn ( cell_a QN ) ( cell_b SI ) + USE SIGNAL ;
    - b_qn ( cell_b QN ) ( link_inverter A ) + USE SIGNAL ;
    - b_qn_inverted ( link_inverter Y ) ( cell_c SI ) + USE SIGNAL ;
    - c_qn ( cell_c QN ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
