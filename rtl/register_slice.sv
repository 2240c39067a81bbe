module register_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // one copy of the read pointer for every 16 bits, so that the output select stays shallow
  localparam int SELECT_COPIES = (WIDTH + 15) / 16;

  // two entries, read in turn
  logic [WIDTH-1:0]         entry_data [2];
  logic [1:0]               entry_valid;
  logic [1:0]               entry_valid_next;
  logic                     read_pointer;
  logic [SELECT_COPIES-1:0] read_select;
  logic                     write_pointer;
  logic                     in_take;
  logic                     out_take;

  assign in_take = in_valid & in_ready;
  assign out_take = out_valid & out_ready;

  always_comb begin
    entry_valid_next = entry_valid;
    if (out_take) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (in_take) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  // out_ready reaches only these control flops, never the wide entry enables
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      read_pointer <= 1'b0;
      read_select <= '0;
      write_pointer <= 1'b0;
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      read_pointer <= read_pointer ^ out_take;
      read_select <= {SELECT_COPIES{read_pointer ^ out_take}};
      write_pointer <= write_pointer ^ in_take;
      out_valid <= |entry_valid_next;
      in_ready <= ~&entry_valid_next;
    end
  end

  // the free entry under the write pointer follows the input until a push fills it, so its
  // enable comes from registered state alone; data registers carry no reset
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (write_pointer == 1'(entry) && !entry_valid[entry]) begin
        entry_data[entry] <= in_data;
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      out_data[bit_index] = entry_data[read_select[bit_index / 16]][bit_index];
    end
  end

endmodule
