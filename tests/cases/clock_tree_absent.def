VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_absent ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
COMPONENTS 4 ;
- memory fakeram7_128x64 + PLACED ( 20000 4000 ) N ;
- mesh_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
- link_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 4320 ) N ;
- port_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 6480 ) N ;
END COMPONENTS
PINS 19 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 10000 0 ) N ;
- reg_clk + NET reg_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 11000 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 12000 0 ) N ;
- reg_rst_n + NET reg_rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 13000 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 14000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 15000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 16000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 17000 0 ) N ;
- reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 18000 0 ) N ;
- reg_write + NET reg_write + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 19000 0 ) N ;
- reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 0 ) N ;
- reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 21000 0 ) N ;
- reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 22000 0 ) N ;
- reg_rdata[0] + NET reg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 23000 0 ) N ;
- reg_error + NET reg_error + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 24000 0 ) N ;
- mesh_req_valid + NET mesh_req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 20000 ) N ;
- mesh_rsp_valid + NET mesh_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 22000 ) N ;
- link_rx_valid + NET link_rx_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 40000 20000 ) N ;
- link_tx_valid + NET link_tx_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 40000 22000 ) N ;
END PINS
NETS 19 ;
- clk ( PIN clk ) ( memory clk ) ( mesh_flop CLK ) ( link_flop CLK ) + USE CLOCK ;
- reg_clk ( PIN reg_clk ) ( port_flop CLK ) + USE CLOCK ;
- rst_n ( PIN rst_n ) ;
- reg_rst_n ( PIN reg_rst_n ) ;
- test_mode ( PIN test_mode ) ;
- scan_en ( PIN scan_en ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- reg_req ( PIN reg_req ) ( port_flop D ) ;
- reg_write ( PIN reg_write ) ;
- reg_addr[0] ( PIN reg_addr[0] ) ;
- reg_wdata[0] ( PIN reg_wdata[0] ) ;
- reg_ack ( PIN reg_ack ) ( port_flop QN ) ;
- reg_rdata[0] ( PIN reg_rdata[0] ) ;
- reg_error ( PIN reg_error ) ;
- mesh_req_valid ( PIN mesh_req_valid ) ( mesh_flop D ) ;
- mesh_rsp_valid ( PIN mesh_rsp_valid ) ( mesh_flop QN ) ;
- link_rx_valid ( PIN link_rx_valid ) ( link_flop D ) ;
- link_tx_valid ( PIN link_tx_valid ) ( link_flop QN ) ;
END NETS
END DESIGN
