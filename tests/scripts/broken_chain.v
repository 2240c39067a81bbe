module kasai_msg(core_clk, fabric_clk, core_rst_n, fabric_rst_n, desc_valid, desc_data, desc_ready, tx_tvalid,
    tx_tdata, tx_tkeep, tx_tlast, tx_tready, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite,
    ahb_hsize, ahb_hwdata, ahb_hready, ahb_hrdata, ahb_hreadyout, ahb_hresp, irq, scan_en,
    scan_in, scan_out);
  input core_clk;
  input fabric_clk;
  input core_rst_n;
  input fabric_rst_n;
  input desc_valid;
  input [63:0] desc_data;
  output desc_ready;
  output tx_tvalid;
  output [127:0] tx_tdata;
  output [15:0] tx_tkeep;
  output tx_tlast;
  input tx_tready;
  input ahb_hsel;
  input [15:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output [31:0] ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  output irq;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire first_qn;
  SDFHx1_ASAP7_75t_R first (.D(desc_valid), .SI(scan_in[0]), .SE(scan_en), .CLK(core_clk), .QN(first_qn));
  TIELOx1_ASAP7_75t_R tie (.L(scan_out[0]));
endmodule
