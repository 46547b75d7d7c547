module views_top (clk_core, clk_tx, clk_cfg, clk_orx, clk_scan, scan_mode, scan_en, tx_in, scan_data_in,
  core_out, scan_data_out);
  input clk_core, clk_tx, clk_cfg, clk_orx, clk_scan, scan_mode, scan_en, tx_in, scan_data_in;
  output core_out, scan_data_out;
  wire ref_valid, tvalid;
  wire [7:0] scan_in;
  wire [7:0] scan_out;

  sky130_fd_sc_hd__dfxtp_1 tx_launch (.CLK(clk_tx), .D(tx_in), .Q(ref_valid));
  sky130_fd_sc_hd__dfxtp_1 core_capture (.CLK(clk_core), .D(tvalid), .Q(core_out));
  sky130_fd_sc_hd__dfxtp_1 scan_launch (.CLK(clk_scan), .D(scan_data_in), .Q(scan_in[0]));
  sky130_fd_sc_hd__dfxtp_1 scan_capture (.CLK(clk_scan), .D(scan_out[0]), .Q(scan_data_out));

  tangier_oca u_oca (.clk_core(clk_core), .clk_tx(clk_tx), .clk_cfg(clk_cfg), .clk_orx(clk_orx), .clk_scan(clk_scan),
    .scan_mode(scan_mode), .scan_en(scan_en), .ref_valid(ref_valid), .m_axis_tvalid(tvalid),
    .scan_in(scan_in), .scan_out(scan_out));
endmodule
