module ahb_slave #(
  parameter int ROUND_UNITS = 2
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata,
  input  logic        core_running
);

  localparam logic [31:0] ID_VALUE = 32'h4B4D5347;
  localparam logic [31:0] CONFIG_VALUE = {19'd0, 5'd16, 4'd0, 4'(ROUND_UNITS)};
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_e;

  state_e      state;
  logic        address_phase;
  logic        size_error;
  logic        local_register;
  logic [31:0] local_data;
  logic        data_write;
  logic [15:0] data_address;

  // address phase decode
  assign address_phase = hsel & hready & ((htrans == TRANS_NONSEQ) | (htrans == TRANS_SEQ));
  assign size_error = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
  assign local_register = (haddr[15:4] == 12'd0) & (haddr[3:2] != 2'd3);

  always_comb begin
    case (haddr[3:2])
      2'd0: local_data = ID_VALUE;
      2'd1: local_data = CONFIG_VALUE;
      default: local_data = {31'd0, core_running};
    endcase
  end

  // response state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE, STATE_ERROR_SECOND: begin
          if (address_phase & size_error) begin
            state <= STATE_ERROR_FIRST;
          end else if (address_phase & ~local_register) begin
            state <= STATE_WAIT;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_WAIT: begin
          if (access_done) begin
            state <= access_error ? STATE_ERROR_FIRST : STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_ERROR_SECOND;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE || state == STATE_ERROR_SECOND) && address_phase) begin
      data_write <= hwrite;
      data_address <= haddr;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE || state == STATE_ERROR_SECOND) && address_phase && local_register && !size_error) begin
      hrdata <= local_data;
    end else if (state == STATE_WAIT && access_done && !data_write) begin
      hrdata <= access_rdata;
    end
  end

  assign hreadyout = (state == STATE_IDLE) || (state == STATE_ERROR_SECOND);
  assign hresp = (state == STATE_ERROR_FIRST) || (state == STATE_ERROR_SECOND);

  // write data is taken from the data phase, which the wait states hold
  assign access_valid = (state == STATE_WAIT);
  assign access_write = data_write;
  assign access_address = data_address;
  assign access_wdata = hwdata;

endmodule
