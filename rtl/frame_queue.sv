module frame_queue
  import kasai_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic   clk,
  input  logic   rst,
  input  logic   scan_en,
  input  logic   push,
  input  frame_t push_frame,
  input  logic   pop,
  output logic   head_valid,
  output frame_t head_frame
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  frame_t                  entry [DEPTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // storage, one clock gate per entry
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = push && write_pointer == POINTER_BITS'(index);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    frame_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_frame;
    end

    assign entry[index] = stored;
  end

  assign head_valid = count != '0;
  assign head_frame = entry[read_pointer];

endmodule
