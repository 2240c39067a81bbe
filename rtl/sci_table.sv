module sci_table (
  input  logic        clk,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [3:0]  write_stream,
  input  logic [63:0] write_data,

  input  logic [3:0]  register_read_stream,
  output logic [63:0] register_read_data,

  input  logic [3:0]  frame_read_stream,
  output logic [63:0] frame_read_data
);

  logic [63:0] entry_data [16];

  for (genvar stream = 0; stream < 16; stream++) begin : g_entry
    logic        entry_clk;
    logic [63:0] entry_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(write_valid && (write_stream == 4'(stream))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entry_data[stream] = entry_q;
  end

  // register read
  // both the select and the entry are registered here, because the decode sits at the far end of
  // the block; the word is ready two cycles after the select
  logic [3:0] read_stream_q;

  always_ff @(posedge clk) begin
    read_stream_q <= register_read_stream;
  end

  always_ff @(posedge clk) begin
    register_read_data <= entry_data[read_stream_q];
  end

  assign frame_read_data = entry_data[frame_read_stream];

endmodule
