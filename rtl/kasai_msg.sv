module kasai_msg
  import kasai_pkg::*;
#(
  parameter int ROUND_UNITS = 2
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // descriptors
  input  logic         desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  desc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         desc_ready,

  // output stream
  output logic         tx_tvalid,
  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic         tx_tlast,
  input  logic         tx_tready,

  // AHB-Lite
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         irq,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int TX_WIDTH = 128 + 16 + 1;

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  logic core_rst;
  logic fabric_rst;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .rst(core_rst)
  );

  // core reset, one register a unit
  // Each unit takes its reset from a register of its own, so that no net spans the strip in one cycle.
  // The registers carry their unit's instance name, by which the floorplan finds the unit's band, and
  // every one is a single stage, so all units enter and leave reset in the same cycle.
  logic u_desc_slice_reset_q;
  logic u_context_reset_q;
  logic u_injector_reset_q;
  logic u_ring_reset_q;
  logic u_expander_reset_q;
  logic u_framer_reset_q;
  logic u_ghash_reset_q;
  logic u_tx_slice_reset_q;
  logic u_cdc_reset_q;
  logic u_regs_reset_q;

  always_ff @(posedge core_clk) begin
    u_desc_slice_reset_q <= core_rst;
    u_context_reset_q <= core_rst;
    u_injector_reset_q <= core_rst;
    u_ring_reset_q <= core_rst;
    u_expander_reset_q <= core_rst;
    u_framer_reset_q <= core_rst;
    u_ghash_reset_q <= core_rst;
    u_tx_slice_reset_q <= core_rst;
    u_cdc_reset_q <= core_rst;
    u_regs_reset_q <= core_rst;
  end

  reset_sync u_fabric_reset (
    .clk(fabric_clk),
    .rst_n_async(fabric_rst_n),
    .rst(fabric_rst)
  );

  // descriptor slice
  // bits 31:18 are reserved and ignored, so only the seed, length and stream are registered
  localparam int DESC_WIDTH = 32 + 18;

  logic                  context_desc_valid;
  logic                  context_desc_ready;
  logic [DESC_WIDTH-1:0] context_desc_fields;
  logic [63:0]           context_desc_data;

  register_slice #(
    .WIDTH(DESC_WIDTH)
  ) u_desc_slice (
    .clk(core_clk),
    .rst(u_desc_slice_reset_q),
    .in_valid(desc_valid),
    .in_ready(desc_ready),
    .in_data({desc_data[63:32], desc_data[17:0]}),
    .out_valid(context_desc_valid),
    .out_ready(context_desc_ready),
    .out_data(context_desc_fields)
  );

  assign context_desc_data = {context_desc_fields[DESC_WIDTH-1:18], 14'd0, context_desc_fields[17:0]};

  // context to cipher group
  logic         fq_push;
  frame_t       fq_frame;
  logic         fq_pop;
  logic         install_go_valid;
  logic         install_go_ready;
  logic [3:0]   install_go_stream;
  logic [1:0]   install_go_an;
  logic [255:0] install_go_key_word;
  logic         install_done_valid;
  logic [3:0]   install_done_stream;
  logic [1:0]   install_done_an;

  // ring exits
  logic         ks_exit_valid;
  logic [127:0] ks_exit_block;
  logic         j0_exit_valid;
  logic [3:0]   j0_exit_stream;
  logic [1:0]   j0_exit_an;
  logic [127:0] j0_exit_block;
  logic         h_exit_valid;
  logic [3:0]   h_exit_stream;
  logic [1:0]   h_exit_an;
  logic [127:0] h_exit_block;

  // injector and ring
  logic         slot_free_next;
  logic         inject_next;
  logic [3:0]   inject_next_stream;
  logic [1:0]   inject_next_an;
  logic         inject_valid;
  logic [127:0] inject_block;
  block_kind_e  inject_kind;
  logic [3:0]   inject_stream;
  logic [1:0]   inject_an;
  logic         inject_bank;
  logic         bank_request_valid;
  logic [3:0]   bank_request_stream;
  logic [1:0]   bank_request_an;
  logic         bank_grant;
  logic         bank_grant_select;
  logic [1:0]   bank_busy;

  // expander to injector and ring
  logic         key_write_valid;
  logic [3:0]   key_write_stream;
  logic [1:0]   key_write_an;
  logic [255:0] key_write_word;
  logic         install_hold;
  logic         h_request_valid;
  logic         h_request_ready;
  logic [3:0]   h_request_stream;
  logic [1:0]   h_request_an;
  logic         h_written;
  logic         rk_write_valid;
  logic         rk_write_ready;
  logic [3:0]   rk_write_stream;
  logic [1:0]   rk_write_an;
  logic [3:0]   rk_write_round;
  logic [127:0] rk_write_key;
  logic         bank_clear_valid;
  logic [3:0]   bank_clear_stream;
  logic [1:0]   bank_clear_an;

  // injector to frame builder and GHASH
  logic         fi_push;
  frame_t       fi_frame;
  logic         fi_pop;
  logic         hq_push;
  logic [127:0] hq_h;
  logic         hq_pop;
  logic         ks_pop;
  logic         j0_pop;
  logic         j0_arrival;

  // frame builder and GHASH
  logic         gh_valid;
  logic         gh_ready;
  logic [127:0] gh_block;
  logic         gh_last;
  logic         icv_valid;
  logic         icv_ready;
  logic [127:0] icv;

  // register requests
  logic         table_write_valid;
  logic [3:0]   table_write_stream;
  logic         table_write_field;
  logic [63:0]  table_write_data;
  logic [3:0]   table_read_stream;
  logic [31:0]  table_read_control;
  logic [63:0]  table_read_threshold;
  logic         pn_access_valid;
  logic         pn_access_write;
  logic [3:0]   pn_access_stream;
  logic [1:0]   pn_access_an;
  logic [63:0]  pn_access_wdata;
  logic         pn_access_done;
  logic [63:0]  pn_access_rdata;
  logic         install_cmd_valid;
  logic [3:0]   install_cmd_stream;
  logic [1:0]   install_cmd_an;
  logic [255:0] install_cmd_key_word;
  logic         install_cmd_done;
  logic         install_cmd_accepted;
  logic         install_busy;
  logic         event_rekey_valid;
  logic [3:0]   event_rekey_stream;
  logic         event_next_missing_valid;
  logic [3:0]   event_next_missing_stream;
  logic         event_drop_invalid;
  logic         event_drop_exhausted;
  logic         sci_write_valid;
  logic [3:0]   sci_write_stream;
  logic [63:0]  sci_write_data;
  logic [3:0]   sci_read_stream;
  logic [63:0]  sci_read_data;
  logic         template_access_valid;
  logic         template_access_write;
  logic [7:0]   template_access_address;
  logic [127:0] template_access_wdata;
  logic         template_access_done;
  logic [127:0] template_access_rdata;
  logic         event_frame_sent;

  // context unit
  sa_context u_context (
    .clk(core_clk),
    .rst(u_context_reset_q),
    .scan_en(scan_en),
    .desc_valid(context_desc_valid),
    .desc_ready(context_desc_ready),
    .desc_data(context_desc_data),
    .fq_push(fq_push),
    .fq_frame(fq_frame),
    .fq_pop(fq_pop),
    .j0_exit_valid(j0_exit_valid),
    .j0_exit_stream(j0_exit_stream),
    .j0_exit_an(j0_exit_an),
    .install_go_valid(install_go_valid),
    .install_go_ready(install_go_ready),
    .install_go_stream(install_go_stream),
    .install_go_an(install_go_an),
    .install_go_key_word(install_go_key_word),
    .install_done_valid(install_done_valid),
    .install_done_stream(install_done_stream),
    .install_done_an(install_done_an),
    .table_write_valid(table_write_valid),
    .table_write_stream(table_write_stream),
    .table_write_field(table_write_field),
    .table_write_data(table_write_data),
    .table_read_stream(table_read_stream),
    .table_read_control(table_read_control),
    .table_read_threshold(table_read_threshold),
    .pn_access_valid(pn_access_valid),
    .pn_access_write(pn_access_write),
    .pn_access_stream(pn_access_stream),
    .pn_access_an(pn_access_an),
    .pn_access_wdata(pn_access_wdata),
    .pn_access_done(pn_access_done),
    .pn_access_rdata(pn_access_rdata),
    .install_cmd_valid(install_cmd_valid),
    .install_cmd_stream(install_cmd_stream),
    .install_cmd_an(install_cmd_an),
    .install_cmd_key_word(install_cmd_key_word),
    .install_cmd_done(install_cmd_done),
    .install_cmd_accepted(install_cmd_accepted),
    .install_busy(install_busy),
    .event_rekey_valid(event_rekey_valid),
    .event_rekey_stream(event_rekey_stream),
    .event_next_missing_valid(event_next_missing_valid),
    .event_next_missing_stream(event_next_missing_stream),
    .event_drop_invalid(event_drop_invalid),
    .event_drop_exhausted(event_drop_exhausted)
  );

  // cipher group
  block_injector #(
    .ROUND_UNITS(ROUND_UNITS)
  ) u_injector (
    .clk(core_clk),
    .rst(u_injector_reset_q),
    .scan_en(scan_en),
    .fq_push(fq_push),
    .fq_frame(fq_frame),
    .fq_pop(fq_pop),
    .fi_push(fi_push),
    .fi_frame(fi_frame),
    .fi_pop(fi_pop),
    .hq_push(hq_push),
    .hq_h(hq_h),
    .hq_pop(hq_pop),
    .ks_pop(ks_pop),
    .j0_pop(j0_pop),
    .slot_free_next(slot_free_next),
    .inject_next(inject_next),
    .inject_next_stream(inject_next_stream),
    .inject_next_an(inject_next_an),
    .inject_valid(inject_valid),
    .inject_block(inject_block),
    .inject_kind(inject_kind),
    .inject_stream(inject_stream),
    .inject_an(inject_an),
    .inject_bank(inject_bank),
    .bank_request_valid(bank_request_valid),
    .bank_request_stream(bank_request_stream),
    .bank_request_an(bank_request_an),
    .bank_grant(bank_grant),
    .bank_grant_select(bank_grant_select),
    .bank_busy(bank_busy),
    .h_exit_valid(h_exit_valid),
    .h_exit_stream(h_exit_stream),
    .h_exit_an(h_exit_an),
    .h_exit_block(h_exit_block),
    .key_write_valid(key_write_valid),
    .key_write_stream(key_write_stream),
    .key_write_an(key_write_an),
    .key_write_word(key_write_word),
    .install_hold(install_hold),
    .h_request_valid(h_request_valid),
    .h_request_ready(h_request_ready),
    .h_request_stream(h_request_stream),
    .h_request_an(h_request_an),
    .h_written(h_written)
  );

  cipher_ring #(
    .ROUND_UNITS(ROUND_UNITS)
  ) u_ring (
    .clk(core_clk),
    .rst(u_ring_reset_q),
    .scan_en(scan_en),
    .slot_free_next(slot_free_next),
    .inject_next(inject_next),
    .inject_next_stream(inject_next_stream),
    .inject_next_an(inject_next_an),
    .inject_valid(inject_valid),
    .inject_block(inject_block),
    .inject_kind(inject_kind),
    .inject_stream(inject_stream),
    .inject_an(inject_an),
    .inject_bank(inject_bank),
    .bank_request_valid(bank_request_valid),
    .bank_request_stream(bank_request_stream),
    .bank_request_an(bank_request_an),
    .bank_grant(bank_grant),
    .bank_grant_select(bank_grant_select),
    .bank_busy(bank_busy),
    .bank_clear_valid(bank_clear_valid),
    .bank_clear_stream(bank_clear_stream),
    .bank_clear_an(bank_clear_an),
    .rk_write_valid(rk_write_valid),
    .rk_write_ready(rk_write_ready),
    .rk_write_stream(rk_write_stream),
    .rk_write_an(rk_write_an),
    .rk_write_round(rk_write_round),
    .rk_write_key(rk_write_key),
    .ks_exit_valid(ks_exit_valid),
    .ks_exit_block(ks_exit_block),
    .j0_exit_valid(j0_exit_valid),
    .j0_exit_stream(j0_exit_stream),
    .j0_exit_an(j0_exit_an),
    .j0_exit_block(j0_exit_block),
    .h_exit_valid(h_exit_valid),
    .h_exit_stream(h_exit_stream),
    .h_exit_an(h_exit_an),
    .h_exit_block(h_exit_block)
  );

  key_expander u_expander (
    .clk(core_clk),
    .rst(u_expander_reset_q),
    .install_go_valid(install_go_valid),
    .install_go_ready(install_go_ready),
    .install_go_stream(install_go_stream),
    .install_go_an(install_go_an),
    .install_go_key_word(install_go_key_word),
    .install_done_valid(install_done_valid),
    .install_done_stream(install_done_stream),
    .install_done_an(install_done_an),
    .key_write_valid(key_write_valid),
    .key_write_stream(key_write_stream),
    .key_write_an(key_write_an),
    .key_write_word(key_write_word),
    .install_hold(install_hold),
    .h_request_valid(h_request_valid),
    .h_request_ready(h_request_ready),
    .h_request_stream(h_request_stream),
    .h_request_an(h_request_an),
    .h_written(h_written),
    .rk_write_valid(rk_write_valid),
    .rk_write_ready(rk_write_ready),
    .rk_write_stream(rk_write_stream),
    .rk_write_an(rk_write_an),
    .rk_write_round(rk_write_round),
    .rk_write_key(rk_write_key),
    .bank_clear_valid(bank_clear_valid),
    .bank_clear_stream(bank_clear_stream),
    .bank_clear_an(bank_clear_an)
  );

  // frame builder and GHASH
  logic                tx_valid;
  logic                tx_ready;
  logic [TX_WIDTH-1:0] tx_data;
  logic [127:0]        framer_tdata;
  logic [15:0]         framer_tkeep;
  logic                framer_tlast;

  frame_builder u_framer (
    .clk(core_clk),
    .rst(u_framer_reset_q),
    .scan_en(scan_en),
    .fi_push(fi_push),
    .fi_frame(fi_frame),
    .fi_pop(fi_pop),
    .ks_exit_valid(ks_exit_valid),
    .ks_exit_block(ks_exit_block),
    .ks_pop(ks_pop),
    .gh_valid(gh_valid),
    .gh_ready(gh_ready),
    .gh_block(gh_block),
    .gh_last(gh_last),
    .icv_valid(icv_valid),
    .icv_ready(icv_ready),
    .icv(icv),
    .j0_arrival(j0_arrival),
    .sci_write_valid(sci_write_valid),
    .sci_write_stream(sci_write_stream),
    .sci_write_data(sci_write_data),
    .sci_read_stream(sci_read_stream),
    .sci_read_data(sci_read_data),
    .template_access_valid(template_access_valid),
    .template_access_write(template_access_write),
    .template_access_address(template_access_address),
    .template_access_wdata(template_access_wdata),
    .template_access_done(template_access_done),
    .template_access_rdata(template_access_rdata),
    .event_frame_sent(event_frame_sent),
    .tx_tvalid(tx_valid),
    .tx_tready(tx_ready),
    .tx_tdata(framer_tdata),
    .tx_tkeep(framer_tkeep),
    .tx_tlast(framer_tlast)
  );

  ghash_unit u_ghash (
    .clk(core_clk),
    .rst(u_ghash_reset_q),
    .scan_en(scan_en),
    .hq_push(hq_push),
    .hq_h(hq_h),
    .hq_pop(hq_pop),
    .j0_exit_valid(j0_exit_valid),
    .j0_exit_block(j0_exit_block),
    .j0_pop(j0_pop),
    .j0_arrival(j0_arrival),
    .gh_valid(gh_valid),
    .gh_ready(gh_ready),
    .gh_block(gh_block),
    .gh_last(gh_last),
    .icv_valid(icv_valid),
    .icv_ready(icv_ready),
    .icv(icv)
  );

  // output slice
  register_slice #(
    .WIDTH(TX_WIDTH)
  ) u_tx_slice (
    .clk(core_clk),
    .rst(u_tx_slice_reset_q),
    .in_valid(tx_valid),
    .in_ready(tx_ready),
    .in_data({framer_tlast, framer_tkeep, framer_tdata}),
    .out_valid(tx_tvalid),
    .out_ready(tx_tready),
    .out_data(tx_data)
  );

  assign tx_tdata = tx_data[127:0];
  assign tx_tkeep = tx_data[143:128];
  assign tx_tlast = tx_data[144];

  // registers and crossing
  logic        fabric_access_valid;
  logic        fabric_access_write;
  logic [15:0] fabric_access_address;
  logic [31:0] fabric_access_wdata;
  logic        fabric_access_done;
  logic        fabric_access_error;
  logic [31:0] fabric_access_rdata;
  logic        core_running;
  logic        core_access_valid;
  logic        core_access_write;
  logic [15:0] core_access_address;
  logic [31:0] core_access_wdata;
  logic        core_access_done;
  logic [31:0] core_access_rdata;
  logic        irq_request;

  ahb_slave #(
    .ROUND_UNITS(ROUND_UNITS)
  ) u_ahb (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .access_valid(fabric_access_valid),
    .access_write(fabric_access_write),
    .access_address(fabric_access_address),
    .access_wdata(fabric_access_wdata),
    .access_done(fabric_access_done),
    .access_error(fabric_access_error),
    .access_rdata(fabric_access_rdata),
    .core_running(core_running)
  );

  cdc_bridge u_cdc (
    .fabric_clk(fabric_clk),
    .fabric_rst(fabric_rst),
    .core_clk(core_clk),
    .core_rst(u_cdc_reset_q),
    .fabric_access_valid(fabric_access_valid),
    .fabric_access_write(fabric_access_write),
    .fabric_access_address(fabric_access_address),
    .fabric_access_wdata(fabric_access_wdata),
    .fabric_access_done(fabric_access_done),
    .fabric_access_error(fabric_access_error),
    .fabric_access_rdata(fabric_access_rdata),
    .core_running(core_running),
    .irq(irq),
    .core_access_valid(core_access_valid),
    .core_access_write(core_access_write),
    .core_access_address(core_access_address),
    .core_access_wdata(core_access_wdata),
    .core_access_done(core_access_done),
    .core_access_rdata(core_access_rdata),
    .irq_request(irq_request)
  );

  core_regs u_regs (
    .clk(core_clk),
    .rst(u_regs_reset_q),
    .access_valid(core_access_valid),
    .access_write(core_access_write),
    .access_address(core_access_address),
    .access_wdata(core_access_wdata),
    .access_done(core_access_done),
    .access_rdata(core_access_rdata),
    .irq_request(irq_request),
    .table_write_valid(table_write_valid),
    .table_write_stream(table_write_stream),
    .table_write_field(table_write_field),
    .table_write_data(table_write_data),
    .table_read_stream(table_read_stream),
    .table_read_control(table_read_control),
    .table_read_threshold(table_read_threshold),
    .pn_access_valid(pn_access_valid),
    .pn_access_write(pn_access_write),
    .pn_access_stream(pn_access_stream),
    .pn_access_an(pn_access_an),
    .pn_access_wdata(pn_access_wdata),
    .pn_access_done(pn_access_done),
    .pn_access_rdata(pn_access_rdata),
    .install_cmd_valid(install_cmd_valid),
    .install_cmd_stream(install_cmd_stream),
    .install_cmd_an(install_cmd_an),
    .install_cmd_key_word(install_cmd_key_word),
    .install_cmd_done(install_cmd_done),
    .install_cmd_accepted(install_cmd_accepted),
    .install_busy(install_busy),
    .event_rekey_valid(event_rekey_valid),
    .event_rekey_stream(event_rekey_stream),
    .event_next_missing_valid(event_next_missing_valid),
    .event_next_missing_stream(event_next_missing_stream),
    .event_drop_invalid(event_drop_invalid),
    .event_drop_exhausted(event_drop_exhausted),
    .sci_write_valid(sci_write_valid),
    .sci_write_stream(sci_write_stream),
    .sci_write_data(sci_write_data),
    .sci_read_stream(sci_read_stream),
    .sci_read_data(sci_read_data),
    .template_access_valid(template_access_valid),
    .template_access_write(template_access_write),
    .template_access_address(template_access_address),
    .template_access_wdata(template_access_wdata),
    .template_access_done(template_access_done),
    .template_access_rdata(template_access_rdata),
    .event_frame_sent(event_frame_sent)
  );

endmodule
