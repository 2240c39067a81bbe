module core_regs (
  input  logic         clk,
  input  logic         rst,

  // accesses from the crossing
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [15:0]  access_address,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         irq_request,

  // stream table
  output logic         table_write_valid,
  output logic [3:0]   table_write_stream,
  output logic         table_write_field,
  output logic [63:0]  table_write_data,
  output logic [3:0]   table_read_stream,
  input  logic [31:0]  table_read_control,
  input  logic [63:0]  table_read_threshold,

  // packet-number memory
  output logic         pn_access_valid,
  output logic         pn_access_write,
  output logic [3:0]   pn_access_stream,
  output logic [1:0]   pn_access_an,
  output logic [63:0]  pn_access_wdata,
  input  logic         pn_access_done,
  input  logic [63:0]  pn_access_rdata,

  // install
  output logic         install_cmd_valid,
  output logic [3:0]   install_cmd_stream,
  output logic [1:0]   install_cmd_an,
  output logic [255:0] install_cmd_key_word,
  input  logic         install_cmd_done,
  input  logic         install_cmd_accepted,
  input  logic         install_busy,

  // context events
  input  logic         event_rekey_valid,
  input  logic [3:0]   event_rekey_stream,
  input  logic         event_next_missing_valid,
  input  logic [3:0]   event_next_missing_stream,
  input  logic         event_drop_invalid,
  input  logic         event_drop_exhausted,

  // frame builder
  output logic         sci_write_valid,
  output logic [3:0]   sci_write_stream,
  output logic [63:0]  sci_write_data,
  output logic [3:0]   sci_read_stream,
  input  logic [63:0]  sci_read_data,
  output logic         template_access_valid,
  output logic         template_access_write,
  output logic [7:0]   template_access_address,
  output logic [127:0] template_access_wdata,
  input  logic         template_access_done,
  input  logic [127:0] template_access_rdata,
  input  logic         event_frame_sent
);

  // fields of the stream table's control word, as in CTRL and STATE
  localparam int CONTROL_ENABLE = 0;
  localparam int CONTROL_PRBS = 1;
  localparam int CONTROL_NEXT_READY = 4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_FETCH,
    STATE_EXECUTE,
    STATE_WAIT,
    STATE_DONE
  } state_e;

  typedef enum logic [3:0] {
    OPERATION_LOCAL,
    OPERATION_CONTROL,
    OPERATION_THRESHOLD,
    OPERATION_SCI,
    OPERATION_PN_READ,
    OPERATION_PN_WRITE,
    OPERATION_INSTALL,
    OPERATION_TEMPLATE_READ,
    OPERATION_TEMPLATE_WRITE
  } operation_e;

  state_e      state;
  operation_e  operation;
  operation_e  decoded;
  logic        global_space;
  logic        stream_space;
  logic        template_space;
  logic [5:0]  global_offset;
  logic [3:0]  stream;
  logic [5:0]  stream_offset;
  logic        execute;
  logic        write_execute;
  logic [31:0] read_data;
  logic [31:0] local_read;
  logic        request_done;
  logic [31:0] request_read;
  logic        remote_load;
  logic        fetch_second;

  // copies of the context unit's and the frame builder's state
  logic        remote_enable;
  logic        remote_prbs;
  logic        remote_next_ready;
  logic [7:0]  remote_header_length;
  logic [1:0]  remote_an;
  logic [31:0] remote_threshold;
  logic [31:0] remote_sci;

  // software registers
  logic [15:0]  rekey_pending;
  logic [15:0]  rekey_enable;
  logic [15:0]  next_missing;
  logic [31:0]  frames_sent;
  logic [31:0]  drop_exhausted;
  logic [31:0]  drop_invalid;
  logic [31:0]  key_stage [4];
  logic [31:0]  salt_stage [3];
  logic [31:0]  ssci_stage;
  logic [31:0]  low_hold;
  logic [31:0]  pn_capture;
  logic [31:0]  template_stage [3];
  logic         install_rejected;
  logic         install_done;
  logic         install_tracking;
  logic [3:0]   install_stream;
  logic [1:0]   install_an;
  logic [15:0]  rekey_set;
  logic [15:0]  next_missing_set;

  // address decode
  assign global_space = (access_address[15:7] == 9'd0);
  assign stream_space = (access_address[15:10] == 6'b000100);
  assign template_space = (access_address[15:12] == 4'h8);
  assign global_offset = access_address[7:2];
  assign stream = access_address[9:6];
  assign stream_offset = access_address[5:0];

  always_comb begin
    decoded = OPERATION_LOCAL;
    if (stream_space) begin
      case (stream_offset)
        6'h00: decoded = access_write ? OPERATION_CONTROL : OPERATION_LOCAL;
        6'h0C: decoded = access_write ? OPERATION_THRESHOLD : OPERATION_LOCAL;
        6'h14: decoded = access_write ? OPERATION_SCI : OPERATION_LOCAL;
        6'h20, 6'h28, 6'h30, 6'h38: decoded = access_write ? OPERATION_LOCAL : OPERATION_PN_READ;
        6'h24, 6'h2C, 6'h34, 6'h3C: decoded = access_write ? OPERATION_PN_WRITE : OPERATION_LOCAL;
        default: decoded = OPERATION_LOCAL;
      endcase
    end else if (template_space) begin
      if (!access_write) begin
        decoded = OPERATION_TEMPLATE_READ;
      end else if (access_address[3:2] == 2'd3) begin
        decoded = OPERATION_TEMPLATE_WRITE;
      end
    end else if (global_space && global_offset == 6'h18 && access_write) begin
      decoded = OPERATION_INSTALL;
    end
  end

  // access sequence: decode, fetch, execute, wait for a unit, done
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      operation <= OPERATION_LOCAL;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (access_valid) begin
            state <= stream_space ? STATE_FETCH : STATE_EXECUTE;
            operation <= decoded;
          end
        end
        STATE_FETCH: begin
          if (fetch_second) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          case (operation)
            OPERATION_PN_READ, OPERATION_PN_WRITE, OPERATION_TEMPLATE_READ, OPERATION_TEMPLATE_WRITE: begin
              state <= STATE_WAIT;
            end
            OPERATION_INSTALL: begin
              state <= install_busy ? STATE_DONE : STATE_WAIT;
            end
            default: begin
              state <= STATE_DONE;
            end
          endcase
        end
        STATE_WAIT: begin
          if (request_done) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign execute = (state == STATE_EXECUTE);
  assign write_execute = execute & access_write;
  assign access_done = (state == STATE_DONE);
  assign access_rdata = read_data;

  // requests to the units, held until their done
  assign pn_access_valid = (state == STATE_WAIT) && (operation == OPERATION_PN_READ || operation == OPERATION_PN_WRITE);
  assign pn_access_write = (operation == OPERATION_PN_WRITE);
  assign pn_access_stream = stream;
  assign pn_access_an = stream_offset[4:3];
  assign pn_access_wdata = {access_wdata, low_hold};

  assign install_cmd_valid = (state == STATE_WAIT) && (operation == OPERATION_INSTALL);
  assign install_cmd_stream = access_wdata[3:0];
  assign install_cmd_an = access_wdata[5:4];
  assign install_cmd_key_word = {key_stage[0], key_stage[1], key_stage[2], key_stage[3],
                                 salt_stage[0], salt_stage[1], salt_stage[2], ssci_stage};

  assign template_access_valid = (state == STATE_WAIT) && (operation == OPERATION_TEMPLATE_READ || operation == OPERATION_TEMPLATE_WRITE);
  assign template_access_write = (operation == OPERATION_TEMPLATE_WRITE);
  assign template_access_address = access_address[11:4];
  assign template_access_wdata = {template_stage[0], template_stage[1], template_stage[2], access_wdata};

  always_comb begin
    request_done = 1'b0;
    request_read = 32'd0;
    case (operation)
      OPERATION_PN_READ, OPERATION_PN_WRITE: begin
        request_done = pn_access_done;
        request_read = pn_access_rdata[31:0];
      end
      OPERATION_INSTALL: begin
        request_done = install_cmd_done;
      end
      OPERATION_TEMPLATE_READ, OPERATION_TEMPLATE_WRITE: begin
        request_done = template_access_done;
        case (access_address[3:2])
          2'd0: request_read = template_access_rdata[127:96];
          2'd1: request_read = template_access_rdata[95:64];
          2'd2: request_read = template_access_rdata[63:32];
          default: request_read = template_access_rdata[31:0];
        endcase
      end
      default: begin
      end
    endcase
  end

  // stream table and SCI
  assign table_read_stream = stream;
  assign sci_read_stream = stream;

  // Both units answer from the far end of the block, so their words are copied here at the end of the
  // second FETCH cycle, three edges after the address settled, and the decode reads only the copies.
  // The frame builder registers both the SCI select and the word, so its word is good from the second
  // cycle after the select.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_second <= 1'b0;
    end else begin
      fetch_second <= (state == STATE_FETCH) & ~fetch_second;
    end
  end

  assign remote_load = (state == STATE_FETCH) & fetch_second;

  always_ff @(posedge clk) begin
    if (remote_load) begin
      remote_enable <= table_read_control[CONTROL_ENABLE];
      remote_prbs <= table_read_control[CONTROL_PRBS];
      remote_next_ready <= table_read_control[CONTROL_NEXT_READY];
      remote_header_length <= table_read_control[15:8];
      remote_an <= table_read_control[17:16];
      remote_threshold <= stream_offset[2] ? table_read_threshold[63:32] : table_read_threshold[31:0];
      remote_sci <= stream_offset[2] ? sci_read_data[63:32] : sci_read_data[31:0];
    end
  end

  // the AN is written only into a disabled stream that stays disabled
  always_comb begin
    table_write_data = {46'd0, access_wdata[17:8], 6'd0, access_wdata[CONTROL_PRBS], access_wdata[CONTROL_ENABLE]};
    if (operation == OPERATION_THRESHOLD) begin
      table_write_data = {access_wdata, low_hold};
    end else if (remote_enable || access_wdata[CONTROL_ENABLE]) begin
      table_write_data[17:16] = remote_an;
    end
  end

  assign table_write_valid = execute && (operation == OPERATION_CONTROL || operation == OPERATION_THRESHOLD);
  assign table_write_stream = stream;
  assign table_write_field = (operation == OPERATION_THRESHOLD);

  assign sci_write_valid = execute && (operation == OPERATION_SCI);
  assign sci_write_stream = stream;
  assign sci_write_data = {access_wdata, low_hold};

  // local reads
  always_comb begin
    local_read = 32'd0;
    if (global_space) begin
      case (global_offset)
        6'h04: local_read = {16'd0, rekey_pending};
        6'h05: local_read = {16'd0, rekey_enable};
        6'h06: local_read = {16'd0, next_missing};
        6'h08: local_read = frames_sent;
        6'h09: local_read = drop_exhausted;
        6'h0A: local_read = drop_invalid;
        // done shows in the same cycle as busy falls, so no read sees an accepted install neither busy nor done
        6'h19: local_read = {22'd0, install_an, install_stream, 1'b0, install_done || (install_tracking && !install_busy), install_rejected, install_busy};
        default: local_read = 32'd0;
      endcase
    end else if (stream_space) begin
      case (stream_offset)
        6'h00: local_read = {14'd0, remote_an, remote_header_length, 6'd0, remote_prbs, remote_enable};
        6'h04: local_read = {27'd0, remote_next_ready, 2'd0, remote_an};
        6'h08, 6'h0C: local_read = remote_threshold;
        6'h10, 6'h14: local_read = remote_sci;
        6'h24, 6'h2C, 6'h34, 6'h3C: local_read = pn_capture;
        default: local_read = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (execute && !access_write) begin
      read_data <= local_read;
    end else if (state == STATE_WAIT && request_done) begin
      read_data <= request_read;
    end
  end

  // holding, capture and staging registers carry no reset and survive the core reset
  always_ff @(posedge clk) begin
    if (write_execute && stream_space && !stream_offset[2] && (stream_offset == 6'h08 || stream_offset == 6'h10 || stream_offset[5])) begin
      low_hold <= access_wdata;
    end
    if (state == STATE_WAIT && operation == OPERATION_PN_READ && pn_access_done) begin
      pn_capture <= pn_access_rdata[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (write_execute && global_space) begin
      case (global_offset)
        6'h10: key_stage[0] <= access_wdata;
        6'h11: key_stage[1] <= access_wdata;
        6'h12: key_stage[2] <= access_wdata;
        6'h13: key_stage[3] <= access_wdata;
        6'h14: salt_stage[0] <= access_wdata;
        6'h15: salt_stage[1] <= access_wdata;
        6'h16: salt_stage[2] <= access_wdata;
        6'h17: ssci_stage <= access_wdata;
        default: begin
        end
      endcase
    end
    if (write_execute && template_space) begin
      case (access_address[3:2])
        2'd0: template_stage[0] <= access_wdata;
        2'd1: template_stage[1] <= access_wdata;
        2'd2: template_stage[2] <= access_wdata;
        default: begin
        end
      endcase
    end
  end

  // pending bits: an event in the cycle of a clear keeps its bit set
  always_comb begin
    rekey_set = 16'd0;
    next_missing_set = 16'd0;
    rekey_set[event_rekey_stream] = event_rekey_valid;
    next_missing_set[event_next_missing_stream] = event_next_missing_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rekey_pending <= 16'd0;
      rekey_enable <= 16'd0;
      next_missing <= 16'd0;
    end else begin
      if (write_execute && global_space && global_offset == 6'h04) begin
        rekey_pending <= (rekey_pending & ~access_wdata[15:0]) | rekey_set;
      end else begin
        rekey_pending <= rekey_pending | rekey_set;
      end
      if (write_execute && global_space && global_offset == 6'h05) begin
        rekey_enable <= access_wdata[15:0];
      end
      if (write_execute && global_space && global_offset == 6'h06) begin
        next_missing <= (next_missing & ~access_wdata[15:0]) | next_missing_set;
      end else begin
        next_missing <= next_missing | next_missing_set;
      end
    end
  end

  assign irq_request = |(rekey_pending & rekey_enable);

  // counters: a write sets the value and an event in the same cycle is not counted
  always_ff @(posedge clk) begin
    if (rst) begin
      frames_sent <= 32'd0;
      drop_exhausted <= 32'd0;
      drop_invalid <= 32'd0;
    end else begin
      if (write_execute && global_space && global_offset == 6'h08) begin
        frames_sent <= access_wdata;
      end else if (event_frame_sent) begin
        frames_sent <= frames_sent + 32'd1;
      end
      if (write_execute && global_space && global_offset == 6'h09) begin
        drop_exhausted <= access_wdata;
      end else if (event_drop_exhausted) begin
        drop_exhausted <= drop_exhausted + 32'd1;
      end
      if (write_execute && global_space && global_offset == 6'h0A) begin
        drop_invalid <= access_wdata;
      end else if (event_drop_invalid) begin
        drop_invalid <= drop_invalid + 32'd1;
      end
    end
  end

  // install status
  always_ff @(posedge clk) begin
    if (rst) begin
      install_rejected <= 1'b0;
      install_done <= 1'b0;
      install_tracking <= 1'b0;
      install_stream <= 4'd0;
      install_an <= 2'd0;
    end else if (execute && operation == OPERATION_INSTALL) begin
      install_stream <= access_wdata[3:0];
      install_an <= access_wdata[5:4];
      install_rejected <= install_busy;
      install_done <= 1'b0;
      install_tracking <= 1'b0;
    end else if (state == STATE_WAIT && operation == OPERATION_INSTALL && install_cmd_done) begin
      install_rejected <= ~install_cmd_accepted;
      install_tracking <= install_cmd_accepted;
    end else if (install_tracking && !install_busy) begin
      install_tracking <= 1'b0;
      install_done <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // the copies may be timed over three cycles only while the select holds still until the load
  logic [3:0] stream_before;

  always_ff @(posedge clk) begin
    stream_before <= stream;
    if (!rst && state == STATE_FETCH) begin
      assert (stream == stream_before)
        else $error("core_regs: stream select changed before the remote copy");
    end
  end
`endif

endmodule
