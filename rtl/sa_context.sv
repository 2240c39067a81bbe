module sa_context
  import kasai_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [63:0]  desc_data,

  output logic         fq_push,
  output frame_t       fq_frame,
  input  logic         fq_pop,

  input  logic         j0_exit_valid,
  input  logic [3:0]   j0_exit_stream,
  input  logic [1:0]   j0_exit_an,

  output logic         install_go_valid,
  input  logic         install_go_ready,
  output logic [3:0]   install_go_stream,
  output logic [1:0]   install_go_an,
  output logic [255:0] install_go_key_word,
  input  logic         install_done_valid,
  input  logic [3:0]   install_done_stream,
  input  logic [1:0]   install_done_an,

  input  logic         table_write_valid,
  input  logic [3:0]   table_write_stream,
  input  logic         table_write_field,
  input  logic [63:0]  table_write_data,
  input  logic [3:0]   table_read_stream,
  output logic [31:0]  table_read_control,
  output logic [63:0]  table_read_threshold,

  input  logic         pn_access_valid,
  input  logic         pn_access_write,
  input  logic [3:0]   pn_access_stream,
  input  logic [1:0]   pn_access_an,
  input  logic [63:0]  pn_access_wdata,
  output logic         pn_access_done,
  output logic [63:0]  pn_access_rdata,

  input  logic         install_cmd_valid,
  input  logic [3:0]   install_cmd_stream,
  input  logic [1:0]   install_cmd_an,
  input  logic [255:0] install_cmd_key_word,
  output logic         install_cmd_done,
  output logic         install_cmd_accepted,
  output logic         install_busy,

  output logic         event_rekey_valid,
  output logic [3:0]   event_rekey_stream,
  output logic         event_next_missing_valid,
  output logic [3:0]   event_next_missing_stream,
  output logic         event_drop_invalid,
  output logic         event_drop_exhausted
);

  localparam int FRAME_QUEUE_DEPTH = 8;
  localparam int COUNT_BITS = 5;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DRAIN,
    ACCESS_RUN,
    ACCESS_DONE
  } access_e;

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_WAIT,
    JOB_GO,
    JOB_RUN
  } job_e;

  // stream table
  logic [STREAMS-1:0] enable;
  logic [STREAMS-1:0] prbs;
  logic [STREAMS-1:0] next_ready;
  logic [7:0]         header_length [STREAMS];
  logic [1:0]         current_an [STREAMS];
  logic [63:0]        threshold [STREAMS];

  logic [STREAMS-1:0] control_update;
  logic [STREAMS-1:0] threshold_update;
  logic [STREAMS-1:0] enable_next;
  logic [STREAMS-1:0] prbs_next;
  logic [STREAMS-1:0] next_ready_next;
  logic [7:0]         header_length_next [STREAMS];
  logic [1:0]         current_an_next [STREAMS];

  // C0
  logic        c0_valid;
  logic        c0_install;
  logic        c0_same;
  logic        c0_length_in_range;
  logic [3:0]  c0_stream;
  logic [1:0]  c0_install_an;
  logic [13:0] c0_length;
  logic [31:0] c0_seed;

  // C1
  logic        c1_valid;
  logic        c1_install;
  logic        c1_reads;
  logic        c1_next_ready;
  logic        c1_forward;
  logic [3:0]  c1_stream;
  logic [1:0]  c1_an;
  logic [63:0] c1_threshold;
  logic [13:0] c1_length;
  logic [31:0] c1_seed;
  logic        c1_prbs;
  logic [7:0]  c1_header_length;
  logic [63:0] forward_pn;

  // output register, credits, in-use counts
  logic                     out_valid;
  frame_t                   out_frame;
  logic [3:0]               credit;
  logic [COUNT_BITS-1:0]    in_use [2*STREAMS];

  // install job
  job_e         job;
  logic [3:0]   job_stream;
  logic [1:0]   job_an;
  logic [255:0] job_key_word;
  logic         install_taken;

  // software packet-number access
  access_e access_state;

  // packet-number memory
  logic        pn_re;
  logic [5:0]  pn_raddr;
  logic [63:0] pn_rdata;
  logic        pn_we;
  logic [5:0]  pn_waddr;
  logic [63:0] pn_wdata;

  logic        install_enter;
  logic        desc_enter;
  logic [1:0]  pipeline_entries;
  logic        access_run;

  logic        c0_descriptor;
  logic        c0_accept;
  logic        c0_forward;
  logic        c0_switch;
  logic        c0_next_ready;
  logic [1:0]  c0_table_an;
  logic [1:0]  c0_an;
  logic [1:0]  c0_read_an;

  logic        c1_descriptor;
  logic [63:0] c1_pn;
  logic [63:0] c1_pn_plus;
  logic        c1_exhausted;
  logic        c1_at_threshold;
  logic        c1_switch;
  logic        c1_push;
  logic        c1_install_accept;
  logic        c1_clear_next_ready;
  logic [1:0]  c1_current_an;
  logic        done_set;

  // entry into C0: an install takes the slot, a software access stops descriptors
  assign access_run = (access_state == ACCESS_RUN);
  assign pipeline_entries = {1'b0, c0_valid & ~c0_install} + {1'b0, c1_valid & ~c1_install};
  assign install_enter = install_cmd_valid & ~install_taken & (access_state == ACCESS_IDLE) & ~pn_access_valid;
  assign desc_ready = ~rst & (access_state == ACCESS_IDLE) & ~pn_access_valid & ~install_enter
                      & (credit > 4'(pipeline_entries));
  assign desc_enter = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= install_enter | desc_enter;
    end
  end

  always_ff @(posedge clk) begin
    c0_install <= install_enter;
    if (install_enter) begin
      c0_stream <= install_cmd_stream;
    end else begin
      c0_stream <= desc_data[3:0];
    end
    c0_same <= c0_valid & (c0_stream == (install_enter ? install_cmd_stream : desc_data[3:0]));
    c0_install_an <= install_cmd_an;
    c0_length <= desc_data[17:4];
    c0_seed <= desc_data[63:32];
    c0_length_in_range <= (desc_data[17:4] >= 14'(MIN_HEADER_BYTES)) && (desc_data[17:4] <= 14'(MAX_FRAME_BYTES));
  end

  // C0: table read, AN choice and the memory read address
  assign c1_descriptor = c1_valid & ~c1_install;
  assign c0_descriptor = c0_valid & ~c0_install;
  assign c0_accept = c0_descriptor & enable[c0_stream] & c0_length_in_range
                     & (c0_length >= 14'(header_length[c0_stream]));
  assign c0_table_an = current_an[c0_stream];
  assign c0_forward = c0_descriptor & c0_same & c1_descriptor & c1_reads;

  // the read goes to AN+1 whenever C1 holds the same stream: a switch there
  // makes it the right address, and without one the forward replaces it, so
  // the address never waits for the threshold compare
  assign c0_read_an = c0_forward ? c0_table_an + 2'd1 : c0_table_an;
  assign c0_switch = c0_forward & c1_switch;
  assign c0_an = c0_switch ? c0_table_an + 2'd1 : c0_table_an;
  assign c0_next_ready = next_ready[c0_stream] & ~(c0_same & c1_clear_next_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_install <= c0_install;
    c1_stream <= c0_stream;
    c1_an <= c0_install ? c0_install_an : c0_an;
    c1_reads <= c0_accept;
    c1_next_ready <= c0_next_ready;
    c1_forward <= c0_forward & ~c1_switch;
    c1_threshold <= threshold[c0_stream];
    c1_length <= c0_length;
    c1_seed <= c0_seed;
    c1_prbs <= prbs[c0_stream];
    c1_header_length <= header_length[c0_stream];
  end

  // C1: packet number, threshold, switchover
  assign c1_pn = c1_forward ? forward_pn : pn_rdata;
  assign c1_pn_plus = c1_pn + 64'd1;

  // compare both candidates in parallel so that the memory read sees one compare
  always_comb begin
    if (c1_forward) begin
      c1_exhausted = (forward_pn == 64'd0);
      c1_at_threshold = (forward_pn >= c1_threshold);
    end else begin
      c1_exhausted = (pn_rdata == 64'd0);
      c1_at_threshold = (pn_rdata >= c1_threshold);
    end
  end

  assign c1_switch = c1_descriptor & c1_reads & (c1_exhausted | c1_at_threshold) & c1_next_ready;
  assign c1_push = c1_descriptor & c1_reads & ~c1_exhausted;
  assign c1_current_an = current_an[c1_stream];
  assign c1_install_accept = c1_valid & c1_install & (job == JOB_IDLE)
                             & (~enable[c1_stream] | (c1_an == c1_current_an + 2'd1));
  assign c1_clear_next_ready = c1_switch | (c1_install_accept & (c1_an[0] == ~c1_current_an[0]));

  always_ff @(posedge clk) begin
    if (c1_exhausted) begin
      forward_pn <= 64'd0;
    end else begin
      forward_pn <= c1_pn_plus;
    end
  end

  // packet-number memory; C1 never writes the address that C0 reads
  always_comb begin
    if (access_run) begin
      pn_re = ~pn_access_write;
      pn_raddr = {pn_access_stream, pn_access_an};
      pn_we = pn_access_write;
      pn_waddr = {pn_access_stream, pn_access_an};
      pn_wdata = pn_access_wdata;
    end else begin
      pn_re = c0_accept;
      pn_raddr = {c0_stream, c0_read_an};
      pn_we = c1_push;
      pn_waddr = {c1_stream, c1_an};
      pn_wdata = c1_pn_plus;
    end
  end

`ifdef KASAI_GATED_MACROS
  // release 1.2: the write clock's enable may not wait for the read data, which decides the write inside
  // the one-cycle loop, so it is the write candidate that C1 and the access state hold in registers; on
  // an exhausted packet number the clock pulses and the write enable stays low
  logic pn_write_clock_enable;
  logic pn_write_dropped;

  assign pn_write_clock_enable = access_run ? pn_access_write : (c1_descriptor & c1_reads);
  assign pn_write_dropped = ~access_run & c1_descriptor & c1_reads & c1_exhausted;

`endif
  sram_pn_64x64 u_pn_memory (
    .clk(clk),
    .scan_en(scan_en),
    .re(pn_re),
    .raddr(pn_raddr),
    .rdata(pn_rdata),
    .we(pn_we),
    .waddr(pn_waddr),
`ifdef KASAI_GATED_MACROS
    .wdata(pn_wdata),
    .write_clock_enable(pn_write_clock_enable),
    .write_dropped(pn_write_dropped)
`else
    .wdata(pn_wdata)
`endif
  );

  // frame queue push
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= c1_push;
    end
  end

  always_ff @(posedge clk) begin
    out_frame.stream <= c1_stream;
    out_frame.an <= c1_an;
    out_frame.pn <= c1_pn;
    out_frame.length <= c1_length;
    out_frame.seed <= c1_seed;
    out_frame.prbs <= c1_prbs;
    out_frame.header_length <= c1_header_length;
  end

  assign fq_push = out_valid;
  assign fq_frame = out_frame;

  // credits for the frame queue, spent when C1 sends a frame
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 4'(FRAME_QUEUE_DEPTH);
    end else begin
      credit <= credit - 4'(c1_push) + 4'(fq_pop);
    end
  end

  // in-use counts by {stream, AN[0]}; a frame counts from C1 to its J0 exit,
  // which covers every frame ahead of an install in the pipeline
  for (genvar index = 0; index < 2 * STREAMS; index++) begin : g_in_use
    logic increment;
    logic decrement;

    assign increment = c1_push & ({c1_stream, c1_an[0]} == 5'(index));
    assign decrement = j0_exit_valid & ({j0_exit_stream, j0_exit_an[0]} == 5'(index));

    always_ff @(posedge clk) begin
      if (rst) begin
        in_use[index] <= '0;
      end else if (increment != decrement) begin
        in_use[index] <= increment ? in_use[index] + 1'b1 : in_use[index] - 1'b1;
      end
    end
  end

  // install job
  always_ff @(posedge clk) begin
    if (rst) begin
      job <= JOB_IDLE;
    end else begin
      case (job)
        JOB_IDLE: begin
          if (c1_install_accept) begin
            job <= JOB_WAIT;
          end
        end
        JOB_WAIT: begin
          if (in_use[{job_stream, job_an[0]}] == '0) begin
            job <= JOB_GO;
          end
        end
        JOB_GO: begin
          if (install_go_ready) begin
            job <= JOB_RUN;
          end
        end
        default: begin
          if (install_done_valid) begin
            job <= JOB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (c1_install_accept) begin
      job_stream <= c1_stream;
      job_an <= c1_an;
    end
  end

  // the staged key is copied at acceptance
  logic key_clock;

  clock_gate u_key_gate (
    .clk(clk),
    .enable(c1_install_accept),
    .scan_en(scan_en),
    .gated_clk(key_clock)
  );

  always_ff @(posedge key_clock) begin
    job_key_word <= install_cmd_key_word;
  end

  assign install_go_valid = (job == JOB_GO);
  assign install_go_stream = job_stream;
  assign install_go_an = job_an;
  assign install_go_key_word = job_key_word;
  assign install_busy = (job != JOB_IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      install_taken <= 1'b0;
      install_cmd_done <= 1'b0;
      install_cmd_accepted <= 1'b0;
    end else begin
      if (install_enter) begin
        install_taken <= 1'b1;
      end else if (install_cmd_done) begin
        install_taken <= 1'b0;
      end
      install_cmd_done <= c1_valid & c1_install;
      install_cmd_accepted <= c1_install_accept;
    end
  end

  // software packet-number access: drain C0 and C1, one cycle of its own, done
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (pn_access_valid) begin
            access_state <= ACCESS_DRAIN;
          end
        end
        ACCESS_DRAIN: begin
          if (!c0_valid && !c1_valid) begin
            access_state <= ACCESS_RUN;
          end
        end
        ACCESS_RUN: begin
          access_state <= ACCESS_DONE;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  assign pn_access_done = (access_state == ACCESS_DONE);
  assign pn_access_rdata = pn_rdata;

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_rekey_valid <= 1'b0;
      event_next_missing_valid <= 1'b0;
      event_drop_invalid <= 1'b0;
      event_drop_exhausted <= 1'b0;
    end else begin
      event_rekey_valid <= c1_switch;
      event_next_missing_valid <= c1_descriptor & c1_reads & (c1_exhausted | c1_at_threshold) & ~c1_next_ready;
      event_drop_invalid <= c1_descriptor & ~c1_reads;
      event_drop_exhausted <= c1_descriptor & c1_reads & c1_exhausted;
    end
  end

  always_ff @(posedge clk) begin
    event_rekey_stream <= c1_stream;
    event_next_missing_stream <= c1_stream;
  end

  // stream table updates: software writes, C1 and the install's end
  assign done_set = (job == JOB_RUN) & install_done_valid;

  always_comb begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic software;
      logic in_c1;
      logic an_write;

      software = table_write_valid & (table_write_stream == 4'(stream));
      in_c1 = c1_valid & (c1_stream == 4'(stream));
      an_write = software & ~table_write_field & ~enable[stream] & ~table_write_data[0]
                 & (table_write_data[17:16] != current_an[stream]);

      control_update[stream] = (software & ~table_write_field) | in_c1
                               | (install_done_valid & (install_done_stream == 4'(stream)));
      threshold_update[stream] = software & table_write_field;

      enable_next[stream] = enable[stream];
      prbs_next[stream] = prbs[stream];
      header_length_next[stream] = header_length[stream];
      current_an_next[stream] = current_an[stream];
      next_ready_next[stream] = next_ready[stream];

      if (done_set & (install_done_stream == 4'(stream)) & (install_done_an == current_an[stream] + 2'd1)) begin
        next_ready_next[stream] = 1'b1;
      end
      if (in_c1 & c1_switch) begin
        current_an_next[stream] = current_an[stream] + 2'd1;
      end
      if (in_c1 & c1_clear_next_ready) begin
        next_ready_next[stream] = 1'b0;
      end
      if (software & ~table_write_field) begin
        enable_next[stream] = table_write_data[0];
        prbs_next[stream] = table_write_data[1];
        header_length_next[stream] = table_write_data[15:8];
      end
      if (an_write) begin
        current_an_next[stream] = table_write_data[17:16];
        next_ready_next[stream] = 1'b0;
      end
    end
  end

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_table
    logic        control_clock;
    logic        threshold_clock;
    logic        enable_q;
    logic        prbs_q;
    logic        next_ready_q;
    logic [7:0]  header_length_q;
    logic [1:0]  current_an_q;
    logic [63:0] threshold_q;

    clock_gate u_control_gate (
      .clk(clk),
      .enable(rst | control_update[stream]),
      .scan_en(scan_en),
      .gated_clk(control_clock)
    );

    clock_gate u_threshold_gate (
      .clk(clk),
      .enable(rst | threshold_update[stream]),
      .scan_en(scan_en),
      .gated_clk(threshold_clock)
    );

    always_ff @(posedge control_clock) begin
      if (rst) begin
        enable_q <= 1'b0;
        prbs_q <= 1'b0;
        header_length_q <= '0;
        current_an_q <= '0;
        next_ready_q <= 1'b0;
      end else begin
        enable_q <= enable_next[stream];
        prbs_q <= prbs_next[stream];
        header_length_q <= header_length_next[stream];
        current_an_q <= current_an_next[stream];
        next_ready_q <= next_ready_next[stream];
      end
    end

    always_ff @(posedge threshold_clock) begin
      if (rst) begin
        threshold_q <= '0;
      end else begin
        threshold_q <= table_write_data;
      end
    end

    assign enable[stream] = enable_q;
    assign prbs[stream] = prbs_q;
    assign next_ready[stream] = next_ready_q;
    assign header_length[stream] = header_length_q;
    assign current_an[stream] = current_an_q;
    assign threshold[stream] = threshold_q;
  end

  assign table_read_control = {14'd0, current_an[table_read_stream], header_length[table_read_stream], 3'd0,
                               next_ready[table_read_stream], 2'd0, prbs[table_read_stream], enable[table_read_stream]};
  assign table_read_threshold = threshold[table_read_stream];

  // descriptor bits 31:18 are reserved, and the counts need only AN[0] of a J0 exit
  logic unused;
  assign unused = ^{desc_data[31:18], j0_exit_an[1]};

`ifndef SYNTHESIS
  // protocol checks taken from the pipeline model
  // they hold only once a reset has acted, so a start from unknown or random state is not judged
  // the flag is two-state so that it starts at 0 without an initial block, since the always_ff block must be its only writer
  bit reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(pn_re && pn_we && pn_raddr == pn_waddr))
        else $error("sa_context: read and write of one packet-number address in one cycle");
      assert (!(install_done_valid && job != JOB_RUN))
        else $error("sa_context: install done without a running install");
      assert (!(install_done_valid && (install_done_stream != job_stream || install_done_an != job_an)))
        else $error("sa_context: install done for another association");
      assert (!(done_set && c1_valid && c1_stream == install_done_stream && c1_switch
                && install_done_an == current_an[install_done_stream] + 2'd1))
        else $error("sa_context: install done in the cycle of a switchover");
      assert (!(j0_exit_valid && in_use[{j0_exit_stream, j0_exit_an[0]}] == '0))
        else $error("sa_context: J0 exit of a frame that is not counted");
      assert (!(c1_push && in_use[{c1_stream, c1_an[0]}] == '1))
        else $error("sa_context: in-use count overflow");
      assert (!(fq_pop && credit == 4'(FRAME_QUEUE_DEPTH)))
        else $error("sa_context: frame queue pop beyond its depth");
    end
  end
`endif

endmodule
