module frame_builder
  import kasai_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         fi_push,
  input  frame_t       fi_frame,
  output logic         fi_pop,

  input  logic         ks_exit_valid,
  input  logic [127:0] ks_exit_block,
  output logic         ks_pop,

  output logic         gh_valid,
  input  logic         gh_ready,
  output logic [127:0] gh_block,
  output logic         gh_last,

  input  logic         icv_valid,
  output logic         icv_ready,
  input  logic [127:0] icv,
  input  logic         j0_arrival,

  input  logic         sci_write_valid,
  input  logic [3:0]   sci_write_stream,
  input  logic [63:0]  sci_write_data,
  input  logic [3:0]   sci_read_stream,
  output logic [63:0]  sci_read_data,

  input  logic         template_access_valid,
  input  logic         template_access_write,
  input  logic [7:0]   template_access_address,
  input  logic [127:0] template_access_wdata,
  output logic         template_access_done,
  output logic [127:0] template_access_rdata,

  output logic         event_frame_sent,

  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic         tx_tlast
);

  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam logic [1:0] KIND_LENGTH = 2'd3;
  localparam int FRAME_BITS = 93;
  localparam int BLOCK_BITS = 150;
  localparam int ALIGN_BITS = 148;

  // frame record from the injector
  // the record is registered on arrival without an enable because the injector is two bands north,
  // so the wire gets a cycle of its own; the injector's credit still covers the entry
  logic                  record_push;
  logic [FRAME_BITS-1:0] record;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_push <= 1'b0;
    end else begin
      record_push <= fi_push;
    end
  end

  always_ff @(posedge clk) begin
    record <= {fi_frame.stream, fi_frame.an, fi_frame.pn[31:0], fi_frame.length, fi_frame.seed,
               fi_frame.prbs, fi_frame.header_length};
  end

  // frame queue: the fields that this unit reads
  logic                  frame_valid;
  logic [FRAME_BITS-1:0] frame_head;
  logic                  frame_take;
  logic [3:0]            frame_stream;
  logic [1:0]            frame_an;
  logic [31:0]           frame_pn;
  logic [13:0]           frame_length;
  logic [31:0]           frame_seed;
  logic                  frame_prbs;
  logic [7:0]            frame_header_length;

  gated_flop_fifo #(.WIDTH(FRAME_BITS), .DEPTH(8)) u_frame_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(record_push),
    .push_data(record),
    .pop(frame_take),
    .head_valid(frame_valid),
    .head_data(frame_head),
    .count()
  );

  assign {frame_stream, frame_an, frame_pn, frame_length, frame_seed, frame_prbs, frame_header_length} = frame_head;
  assign fi_pop = frame_take;

  // SCI table
  logic [63:0] frame_sci;

  sci_table u_sci_table (
    .clk(clk),
    .scan_en(scan_en),
    .write_valid(sci_write_valid),
    .write_stream(sci_write_stream),
    .write_data(sci_write_data),
    .register_read_stream(sci_read_stream),
    .register_read_data(sci_read_data),
    .frame_read_stream(frame_stream),
    .frame_read_data(frame_sci)
  );

  // template memory, shared with software; the frame builder reads first, and a waiting
  // access is given the eighth cycle so that every access ends in bounded time
  logic         former_read;
  logic [7:0]   former_address;
  logic         former_read_allowed;
  logic [127:0] template_rdata;
  logic         software_pending;
  logic         software_grant;
  logic         software_active;
  logic         software_read_cycle;
  logic [2:0]   software_wait;

  assign software_pending = template_access_valid && !software_active;
  assign former_read_allowed = !(software_pending && (software_wait == 3'd7));
  assign software_grant = software_pending && !former_read;

  sram_template_256x128 u_template (
    .clk(clk),
    .scan_en(scan_en),
    .ce(former_read || software_grant),
    .we(software_grant && template_access_write),
    .addr(former_read ? former_address : template_access_address),
    .wdata(template_access_wdata),
    .rdata(template_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      software_active <= 1'b0;
      software_read_cycle <= 1'b0;
      software_wait <= '0;
      template_access_done <= 1'b0;
    end else begin
      software_read_cycle <= software_grant;
      template_access_done <= software_read_cycle;
      if (software_grant) begin
        software_active <= 1'b1;
      end else if (template_access_done) begin
        software_active <= 1'b0;
      end
      if (software_pending && !software_grant) begin
        software_wait <= software_wait + 3'd1;
      end else begin
        software_wait <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (software_read_cycle) begin
      template_access_rdata <= template_rdata;
    end
  end

  // plaintext blocks in GHASH order
  logic                  former_push;
  logic [1:0]            former_kind;
  logic [127:0]          former_data;
  logic                  former_last;
  logic [18:0]           former_side;
  logic                  block_valid;
  logic [BLOCK_BITS-1:0] block_head;
  logic [2:0]            block_count;
  logic                  block_take;
  logic [1:0]            block_kind;
  logic [127:0]          block_data;
  logic                  block_last;
  logic [18:0]           block_side;

  plaintext_former u_former (
    .clk(clk),
    .rst(rst),
    .frame_valid(frame_valid),
    .frame_stream(frame_stream),
    .frame_an(frame_an),
    .frame_pn(frame_pn),
    .frame_length(frame_length),
    .frame_seed(frame_seed),
    .frame_prbs(frame_prbs),
    .frame_header_length(frame_header_length),
    .frame_sci(frame_sci),
    .frame_take(frame_take),
    .template_read_allowed(former_read_allowed),
    .template_read(former_read),
    .template_address(former_address),
    .template_data(template_rdata),
    .queue_count(block_count),
    .block_push(former_push),
    .block_kind(former_kind),
    .block_data(former_data),
    .block_last(former_last),
    .block_side(former_side)
  );

  gated_flop_fifo #(.WIDTH(BLOCK_BITS), .DEPTH(4)) u_block_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(former_push),
    .push_data({former_kind, former_data, former_last, former_side}),
    .pop(block_take),
    .head_valid(block_valid),
    .head_data(block_head),
    .count(block_count)
  );

  assign {block_kind, block_data, block_last, block_side} = block_head;

  // keystream queue; a block that arrives at an empty queue while the XOR stage wants it is used at once
  logic         keystream_valid;
  logic [127:0] keystream_head;
  logic         keystream_bypass;
  logic [127:0] keystream;
  logic         keystream_available;

  assign keystream_available = keystream_valid || ks_exit_valid;
  assign keystream = keystream_valid ? keystream_head : ks_exit_block;

  gated_flop_fifo #(.WIDTH(128), .DEPTH(8)) u_keystream_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(ks_exit_valid && !keystream_bypass),
    .push_data(ks_exit_block),
    .pop(ks_pop && !keystream_bypass),
    .head_valid(keystream_valid),
    .head_data(keystream_head),
    .count()
  );

  // keystream XOR; its register feeds the GHASH unit and the beat aligner together
  logic         cipher_valid;
  logic [1:0]   cipher_kind;
  logic [127:0] cipher_data;
  logic         cipher_last;
  logic [18:0]  cipher_side;
  logic         cipher_take;
  logic [127:0] masked_cipher;
  logic         align_full;

  assign cipher_take = gh_valid && gh_ready;
  assign block_take = block_valid && (!cipher_valid || cipher_take)
                   && ((block_kind != KIND_DATA) || keystream_available);
  assign ks_pop = block_take && (block_kind == KIND_DATA);
  assign keystream_bypass = ks_pop && !keystream_valid;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      masked_cipher[127 - 8 * b -: 8] = (block_data[127 - 8 * b -: 8] ^ keystream[127 - 8 * b -: 8])
                                      & {8{block_side[b]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cipher_valid <= 1'b0;
    end else if (block_take) begin
      cipher_valid <= 1'b1;
    end else if (cipher_take) begin
      cipher_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_take) begin
      cipher_kind <= block_kind;
      cipher_data <= (block_kind == KIND_DATA) ? masked_cipher : block_data;
      cipher_last <= block_last;
      cipher_side <= block_side;
    end
  end

  assign gh_valid = cipher_valid && ((cipher_kind == KIND_LENGTH) || !align_full);
  assign gh_block = cipher_data;
  assign gh_last = (cipher_kind == KIND_LENGTH);

  // blocks for the output, without the length block
  logic                  align_valid;
  logic [ALIGN_BITS-1:0] align_head;
  logic [2:0]            align_count;
  logic                  align_pop;
  logic [127:0]          align_data;
  logic                  align_last;
  logic [18:0]           align_side;

  gated_flop_fifo #(.WIDTH(ALIGN_BITS), .DEPTH(4)) u_align_fifo (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(cipher_take && (cipher_kind != KIND_LENGTH)),
    .push_data({cipher_data, cipher_last && (cipher_kind == KIND_DATA), cipher_side}),
    .pop(align_pop),
    .head_valid(align_valid),
    .head_data(align_head),
    .count(align_count)
  );

  assign align_full = (align_count == 3'd4);
  assign {align_data, align_last, align_side} = align_head;

  beat_aligner u_aligner (
    .clk(clk),
    .rst(rst),
    .block_valid(align_valid),
    .block_data(align_data),
    .block_last(align_last),
    .block_side(align_side),
    .block_pop(align_pop),
    .keystream_arrival(ks_exit_valid),
    .j0_arrival(j0_arrival),
    .icv_valid(icv_valid),
    .icv_ready(icv_ready),
    .icv(icv),
    .tx_tvalid(tx_tvalid),
    .tx_tready(tx_tready),
    .tx_tdata(tx_tdata),
    .tx_tkeep(tx_tkeep),
    .tx_tlast(tx_tlast),
    .event_frame_sent(event_frame_sent)
  );

endmodule
