module cdc_bridge (
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  // fabric side, from the AHB slave
  input  logic        fabric_access_valid,
  input  logic        fabric_access_write,
  input  logic [15:0] fabric_access_address,
  input  logic [31:0] fabric_access_wdata,
  output logic        fabric_access_done,
  output logic        fabric_access_error,
  output logic [31:0] fabric_access_rdata,
  output logic        core_running,
  output logic        irq,

  // core side, to the register decode
  output logic        core_access_valid,
  output logic        core_access_write,
  output logic [15:0] core_access_address,
  output logic [31:0] core_access_wdata,
  input  logic        core_access_done,
  input  logic [31:0] core_access_rdata,
  input  logic        irq_request
);

  // fabric half
  logic        request;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic        acknowledge_sync;
  logic        running_sync;
  logic        irq_sync;
  logic        fabric_start;
  logic        fabric_cut;
  logic        fabric_refused;
  logic [2:0]  refuse_wait;

  // core half
  logic        request_sync;
  logic        busy;
  logic        acknowledge;
  logic        copy_write;
  logic [15:0] copy_address;
  logic [31:0] copy_wdata;
  logic [31:0] read_data;
  logic        running;
  logic        irq_core;

  // fabric handshake
  assign fabric_start = fabric_access_valid & ~request & ~acknowledge_sync & running_sync;
  assign fabric_refused = fabric_access_valid & ~request & ~running_sync & (refuse_wait == 3'd7);
  assign fabric_cut = request & ~acknowledge_sync & ~running_sync;

  // an acknowledge seen ends the access normally, even when the core reset follows it
  assign fabric_access_done = (request & acknowledge_sync) | fabric_cut | fabric_refused;
  assign fabric_access_error = ~(request & acknowledge_sync);
  assign fabric_access_rdata = read_data;

  // an access that finds the core in reset waits 8 cycles before its ERROR, so that one issued just
  // after the core reset pin is released is served once the released reset has crossed
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      refuse_wait <= 3'd0;
    end else if (fabric_access_valid & ~request & ~running_sync & ~fabric_refused) begin
      refuse_wait <= refuse_wait + 3'd1;
    end else begin
      refuse_wait <= 3'd0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      request <= 1'b0;
    end else if (fabric_start) begin
      request <= 1'b1;
    end else if (fabric_access_done) begin
      request <= 1'b0;
    end
  end

  // held fields carry no reset, so a fabric reset never changes an access that the core has taken
  always_ff @(posedge fabric_clk) begin
    if (fabric_start) begin
      held_write <= fabric_access_write;
      held_address <= fabric_access_address;
      held_wdata <= fabric_access_wdata;
    end
  end

  sync_cell u_sync_acknowledge (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  sync_cell u_sync_running (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .d(running),
    .q(running_sync)
  );

  sync_cell u_sync_irq (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .d(irq_core),
    .q(irq_sync)
  );

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  assign core_running = running_sync;

  // core handshake
  sync_cell u_sync_request (
    .clk(core_clk),
    .rst(core_rst),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else if (busy) begin
      if (core_access_done) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end
    end else if (acknowledge) begin
      if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end else if (request_sync) begin
      busy <= 1'b1;
    end
  end

  // the held fields are stable while the synchronized request is high
  always_ff @(posedge core_clk) begin
    if (~busy & ~acknowledge & request_sync) begin
      copy_write <= held_write;
      copy_address <= held_address;
      copy_wdata <= held_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy & core_access_done) begin
      read_data <= core_access_rdata;
    end
  end

  assign core_access_valid = busy;
  assign core_access_write = copy_write;
  assign core_access_address = copy_address;
  assign core_access_wdata = copy_wdata;

  // core state and interrupt towards the fabric
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      running <= 1'b0;
      irq_core <= 1'b0;
    end else begin
      running <= 1'b1;
      irq_core <= irq_request;
    end
  end

endmodule
