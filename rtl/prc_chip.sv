// Portolan-PRC chip with pad ring

module prc_chip (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       rx_clk,
  input  logic       rx_valid,
  input  logic [7:0] rx_data,
  output logic       tx_clk,
  output logic       tx_valid,
  output logic       tx_mark,
  output logic       tx_fault,
  output logic [7:0] tx_data,
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  input  logic       trst_n,
  output logic       tdo
);

  logic       core_clk;
  logic       core_rst_n;
  logic       core_scan_en;
  logic       core_rx_clk;
  logic       core_rx_valid;
  logic [7:0] core_rx_data;
  logic       core_tx_clk;
  logic       core_tx_valid;
  logic       core_tx_mark;
  logic       core_tx_fault;
  logic [7:0] core_tx_data;
  logic       core_tck;
  logic       core_tms;
  logic       core_tdi;
  logic       core_trst_n;
  logic       core_tdo;

  prc_core u_core (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (core_scan_en),
    .rx_clk   (core_rx_clk),
    .rx_valid (core_rx_valid),
    .rx_data  (core_rx_data),
    .tx_clk   (core_tx_clk),
    .tx_valid (core_tx_valid),
    .tx_mark  (core_tx_mark),
    .tx_fault (core_tx_fault),
    .tx_data  (core_tx_data),
    .tck      (core_tck),
    .tms      (core_tms),
    .tdi      (core_tdi),
    .trst_n   (core_trst_n),
    .tdo      (core_tdo),
    .tdo_oe   ()
  );

  // north signal pads
  sg13g2_IOPadIn u_pad_clk     (.pad(clk),     .p2c(core_clk));
  sg13g2_IOPadIn u_pad_rst_n   (.pad(rst_n),   .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(core_scan_en));

  // west receive pads
  sg13g2_IOPadIn u_pad_rx_clk   (.pad(rx_clk),   .p2c(core_rx_clk));
  sg13g2_IOPadIn u_pad_rx_valid (.pad(rx_valid), .p2c(core_rx_valid));

  sg13g2_IOPadIn u_pad_rx_data_0 (.pad(rx_data[0]), .p2c(core_rx_data[0]));
  sg13g2_IOPadIn u_pad_rx_data_1 (.pad(rx_data[1]), .p2c(core_rx_data[1]));
  sg13g2_IOPadIn u_pad_rx_data_2 (.pad(rx_data[2]), .p2c(core_rx_data[2]));
  sg13g2_IOPadIn u_pad_rx_data_3 (.pad(rx_data[3]), .p2c(core_rx_data[3]));
  sg13g2_IOPadIn u_pad_rx_data_4 (.pad(rx_data[4]), .p2c(core_rx_data[4]));
  sg13g2_IOPadIn u_pad_rx_data_5 (.pad(rx_data[5]), .p2c(core_rx_data[5]));
  sg13g2_IOPadIn u_pad_rx_data_6 (.pad(rx_data[6]), .p2c(core_rx_data[6]));
  sg13g2_IOPadIn u_pad_rx_data_7 (.pad(rx_data[7]), .p2c(core_rx_data[7]));

  // east transmit pads, 10 pF each
  sg13g2_IOPadOut30mA u_pad_tx_clk   (.pad(tx_clk),   .c2p(core_tx_clk));
  sg13g2_IOPadOut30mA u_pad_tx_valid (.pad(tx_valid), .c2p(core_tx_valid));
  sg13g2_IOPadOut30mA u_pad_tx_mark  (.pad(tx_mark),  .c2p(core_tx_mark));
  sg13g2_IOPadOut30mA u_pad_tx_fault (.pad(tx_fault), .c2p(core_tx_fault));

  sg13g2_IOPadOut30mA u_pad_tx_data_0 (.pad(tx_data[0]), .c2p(core_tx_data[0]));
  sg13g2_IOPadOut30mA u_pad_tx_data_1 (.pad(tx_data[1]), .c2p(core_tx_data[1]));
  sg13g2_IOPadOut30mA u_pad_tx_data_2 (.pad(tx_data[2]), .c2p(core_tx_data[2]));
  sg13g2_IOPadOut30mA u_pad_tx_data_3 (.pad(tx_data[3]), .c2p(core_tx_data[3]));
  sg13g2_IOPadOut30mA u_pad_tx_data_4 (.pad(tx_data[4]), .c2p(core_tx_data[4]));
  sg13g2_IOPadOut30mA u_pad_tx_data_5 (.pad(tx_data[5]), .c2p(core_tx_data[5]));
  sg13g2_IOPadOut30mA u_pad_tx_data_6 (.pad(tx_data[6]), .c2p(core_tx_data[6]));
  sg13g2_IOPadOut30mA u_pad_tx_data_7 (.pad(tx_data[7]), .c2p(core_tx_data[7]));

  // south JTAG pads
  sg13g2_IOPadIn         u_pad_tck    (.pad(tck),    .p2c(core_tck));
  sg13g2_IOPadIn         u_pad_tms    (.pad(tms),    .p2c(core_tms));
  sg13g2_IOPadIn         u_pad_tdi    (.pad(tdi),    .p2c(core_tdi));
  sg13g2_IOPadIn         u_pad_trst_n (.pad(trst_n), .p2c(core_trst_n));

  // TDO is driven at all times. The tri-state pads' delay tables end at 10 pF, below the board load
  // with the pad's own pin, and a point-to-point JTAG chain needs no release.
  sg13g2_IOPadOut16mA    u_pad_tdo    (.pad(tdo),    .c2p(core_tdo));

  // core supply pads, six of each over all four sides
  (* keep *) sg13g2_IOPadVdd u_vdd_west    ();
  (* keep *) sg13g2_IOPadVdd u_vdd_east    ();
  (* keep *) sg13g2_IOPadVdd u_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_vss_west    ();
  (* keep *) sg13g2_IOPadVss u_vss_east    ();
  (* keep *) sg13g2_IOPadVss u_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_vss_north_1 ();
  (* keep *) sg13g2_IOPadVss u_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_vss_south_1 ();

  // I/O supply pads in the positions that signals leave free
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_west_0  ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_west_1  ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_east_0  ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_north_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_south_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_iovdd_south_2 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_west_0  ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_west_1  ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_east_0  ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_north_1 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_north_2 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_north_3 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_south_1 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_south_2 ();
  (* keep *) sg13g2_IOPadIOVss u_iovss_south_3 ();

endmodule
