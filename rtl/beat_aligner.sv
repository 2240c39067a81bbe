module beat_aligner (
  input  logic         clk,
  input  logic         rst,

  input  logic         block_valid,
  input  logic [127:0] block_data,
  input  logic         block_last,
  input  logic [18:0]  block_side,
  output logic         block_pop,

  input  logic         keystream_arrival,
  input  logic         j0_arrival,

  input  logic         icv_valid,
  output logic         icv_ready,
  input  logic [127:0] icv,

  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic         event_frame_sent
);

  function automatic logic [15:0] bytes_below(input logic [4:0] limit);
    logic [15:0] mask;
    for (int b = 0; b < 16; b++) begin
      mask[b] = (5'(b) < limit);
    end
    return mask;
  endfunction

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_SECTAG,
    STATE_HOLD,
    STATE_DATA,
    STATE_ICV_HEAD,
    STATE_ICV_TAIL
  } state_e;

  state_e state;

  logic [127:0] first_beat;
  logic [127:0] previous;
  logic         previous_last;
  logic [9:0]   block_count;
  logic [4:0]   last_bytes;
  logic [3:0]   wait_cycles;
  logic [3:0]   wait_count;
  logic [127:0] icv_rotated;
  logic         icv_held;
  logic [15:0]  icv_bytes;
  logic         went;

  // ring blocks of the frame at the head, counted from arrival; both go negative after the first
  // beat until the rest of the frame's blocks arrive
  logic signed [11:0] keystream_count;
  logic signed [4:0]  j0_count;

  logic tx_load;
  logic ring_ready;
  logic go;
  logic icv_in_head;
  logic form_data;
  logic form_icv_head;
  logic form_icv_tail;
  logic form_any;

  assign tx_load = !tx_tvalid || tx_tready;
  assign icv_in_head = (last_bytes < 5'd4);
  assign ring_ready = (block_count >= 10'd4) ? (keystream_count >= 12'sd4)
                                              : ((keystream_count >= $signed({2'b0, block_count})) && (j0_count > 5'sd0));
  assign go = (state == STATE_HOLD) && block_valid && ring_ready && (wait_count == wait_cycles) && tx_load;
  assign form_data = (state == STATE_DATA) && block_valid && tx_load && (!(block_last && icv_in_head) || icv_held);
  assign form_icv_head = (state == STATE_ICV_HEAD) && tx_load && icv_held;
  assign form_icv_tail = (state == STATE_ICV_TAIL) && tx_load;
  assign form_any = go || form_data || form_icv_head || form_icv_tail;

  assign block_pop = (((state == STATE_HEADER) || (state == STATE_SECTAG)) && block_valid) || form_data;
  assign icv_ready = !icv_held && (state != STATE_HEADER);

  // frame sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_HEADER;
      wait_count <= '0;
      keystream_count <= '0;
      j0_count <= '0;
      went <= 1'b0;
      icv_held <= 1'b0;
    end else begin
      // the frame's blocks are taken off one cycle after its first beat, which is before the
      // next frame can reach its own first beat
      went <= go;
      keystream_count <= keystream_count + (keystream_arrival ? 12'sd1 : 12'sd0)
                       - (went ? $signed({2'b0, block_count}) : 12'sd0);
      j0_count <= j0_count + (j0_arrival ? 5'sd1 : 5'sd0) - (went ? 5'sd1 : 5'sd0);
      if (icv_valid && icv_ready) begin
        icv_held <= 1'b1;
      end
      case (state)
        STATE_HEADER: begin
          if (block_valid) begin
            state <= STATE_SECTAG;
          end
        end
        STATE_SECTAG: begin
          if (block_valid) begin
            state <= STATE_HOLD;
            wait_count <= '0;
          end
        end
        STATE_HOLD: begin
          if (go) begin
            state <= STATE_DATA;
          end else if (block_valid && ring_ready && (wait_count != wait_cycles)) begin
            wait_count <= wait_count + 4'd1;
          end
        end
        STATE_DATA: begin
          if (form_data && block_last) begin
            state <= STATE_ICV_HEAD;
          end
        end
        STATE_ICV_HEAD: begin
          if (form_icv_head) begin
            if (last_bytes <= 5'd4) begin
              state <= STATE_HEADER;
              icv_held <= 1'b0;
            end else begin
              state <= STATE_ICV_TAIL;
            end
          end
        end
        default: begin
          if (form_icv_tail) begin
            state <= STATE_HEADER;
            icv_held <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_HEADER) && block_valid) begin
      first_beat <= block_data;
      {block_count, last_bytes, wait_cycles} <= block_side;
      for (int b = 0; b < 16; b++) begin
        icv_bytes[b] <= (5'(b) >= block_side[8:4]);
      end
    end
    if (((state == STATE_SECTAG) && block_valid) || form_data) begin
      previous <= (state == STATE_SECTAG) ? {32'h0, block_data[127:32]} : block_data;
      previous_last <= (state == STATE_DATA) && block_last;
    end
    if (icv_valid && icv_ready) begin
      icv_rotated <= 128'({icv, icv} >> (8 * last_bytes[3:0]));
    end
  end

  // beat forming: bytes 4 to 15 of the previous block, 0 to 3 of the block at the head, with ICV
  // bytes in place of those past the secure data; the SecTAG's PN and SCI are held as bytes 4 to 15
  logic [127:0] beat;
  logic [15:0]  beat_keep;
  logic         beat_last;

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      if ((state == STATE_ICV_TAIL) || (previous_last && icv_bytes[t + 4])) begin
        beat[127 - 8 * t -: 8] = icv_rotated[127 - 8 * (t + 4) -: 8];
      end else begin
        beat[127 - 8 * t -: 8] = previous[127 - 8 * (t + 4) -: 8];
      end
    end
    for (int h = 0; h < 4; h++) begin
      if ((state != STATE_DATA) || (block_last && icv_bytes[h])) begin
        beat[127 - 8 * (12 + h) -: 8] = icv_rotated[127 - 8 * h -: 8];
      end else begin
        beat[127 - 8 * (12 + h) -: 8] = block_data[127 - 8 * h -: 8];
      end
    end

    if (state == STATE_HOLD) begin
      beat = first_beat;
    end

    beat_keep = 16'hFFFF;
    beat_last = 1'b0;
    if ((state == STATE_ICV_HEAD) && (last_bytes <= 5'd4)) begin
      beat_keep = bytes_below(last_bytes + 5'd12);
      beat_last = 1'b1;
    end else if (state == STATE_ICV_TAIL) begin
      beat_keep = bytes_below(last_bytes - 5'd4);
      beat_last = 1'b1;
    end
  end

  // output registers, byte 0 of the beat in bits 7:0; the data registers load on tx_load alone, to
  // keep the formation logic off their enable
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_tvalid <= 1'b0;
      event_frame_sent <= 1'b0;
    end else begin
      if (tx_load) begin
        tx_tvalid <= form_any;
      end
      event_frame_sent <= tx_tvalid && tx_tready && tx_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_load) begin
      for (int b = 0; b < 16; b++) begin
        tx_tdata[8 * b +: 8] <= beat[127 - 8 * b -: 8];
      end
      tx_tkeep <= beat_keep;
      tx_tlast <= beat_last;
    end
  end

endmodule
