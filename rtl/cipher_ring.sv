module cipher_ring
  import kasai_pkg::*;
#(
  parameter int ROUND_UNITS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // injection, decided one cycle ahead
  output logic         slot_free_next,
  input  logic         inject_next,
  input  logic [3:0]   inject_next_stream,
  input  logic [1:0]   inject_next_an,
  input  logic         inject_valid,
  input  logic [127:0] inject_block,
  input  block_kind_e  inject_kind,
  input  logic [3:0]   inject_stream,
  input  logic [1:0]   inject_an,
  input  logic         inject_bank,

  // round-key banks (five units only)
  input  logic         bank_request_valid,
  input  logic [3:0]   bank_request_stream,
  input  logic [1:0]   bank_request_an,
  output logic         bank_grant,
  output logic         bank_grant_select,
  input  logic [1:0]   bank_busy,
  input  logic         bank_clear_valid,
  input  logic [3:0]   bank_clear_stream,
  input  logic [1:0]   bank_clear_an,

  // round-key writes from the expander
  input  logic         rk_write_valid,
  output logic         rk_write_ready,
  input  logic [3:0]   rk_write_stream,
  input  logic [1:0]   rk_write_an,
  input  logic [3:0]   rk_write_round,
  input  logic [127:0] rk_write_key,

  // exits
  output logic         ks_exit_valid,
  output logic [127:0] ks_exit_block,
  output logic         j0_exit_valid,
  output logic [3:0]   j0_exit_stream,
  output logic [1:0]   j0_exit_an,
  output logic [127:0] j0_exit_block,
  output logic         h_exit_valid,
  output logic [3:0]   h_exit_stream,
  output logic [1:0]   h_exit_an,
  output logic [127:0] h_exit_block
);

  localparam int PASSES = 10 / ROUND_UNITS;
  localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(PASSES - 1);
  localparam bit BANKED = (ROUND_UNITS != 2);

  if (ROUND_UNITS != 2 && ROUND_UNITS != 5) begin : g_bad_size
    $error("cipher_ring: ROUND_UNITS must be 2 or 5");
  end

  // slot tags at each unit's input, stage 1 and stage 2
  logic                 in_valid  [ROUND_UNITS];
  block_kind_e          in_kind   [ROUND_UNITS];
  logic [3:0]           in_stream [ROUND_UNITS];
  logic [1:0]           in_an     [ROUND_UNITS];
  logic [PASS_BITS-1:0] in_pass   [ROUND_UNITS];
  logic                 in_bank   [ROUND_UNITS];
  logic [127:0]         in_block  [ROUND_UNITS];

  logic                 s1_valid  [ROUND_UNITS];
  block_kind_e          s1_kind   [ROUND_UNITS];
  logic [3:0]           s1_stream [ROUND_UNITS];
  logic [1:0]           s1_an     [ROUND_UNITS];
  logic [PASS_BITS-1:0] s1_pass   [ROUND_UNITS];
  logic                 s1_bank   [ROUND_UNITS];

  logic                 s2_valid  [ROUND_UNITS];
  block_kind_e          s2_kind   [ROUND_UNITS];
  logic [3:0]           s2_stream [ROUND_UNITS];
  logic [1:0]           s2_an     [ROUND_UNITS];
  logic [PASS_BITS-1:0] s2_pass   [ROUND_UNITS];
  logic                 s2_bank   [ROUND_UNITS];
  logic [127:0]         s2_block  [ROUND_UNITS];

  logic [127:0]         round_key [ROUND_UNITS];

  logic last_s1_recirculates;
  logic last_s2_recirculates;
  logic last_s2_exits;

  assign last_s1_recirculates = s1_valid[ROUND_UNITS-1] && s1_pass[ROUND_UNITS-1] != LAST_PASS;
  assign last_s2_exits        = s2_valid[ROUND_UNITS-1] && s2_pass[ROUND_UNITS-1] == LAST_PASS;
  assign slot_free_next       = !last_s1_recirculates;

  // the unit 0 input select drives 128 mux bits ahead of the S-boxes, so it comes from its own flop
  always_ff @(posedge clk) begin
    if (rst) begin
      last_s2_recirculates <= 1'b0;
    end else begin
      last_s2_recirculates <= last_s1_recirculates;
    end
  end

  // unit 0 input: recirculating blocks first, else the injected one
  always_comb begin
    if (last_s2_recirculates) begin
      in_valid[0]  = 1'b1;
      in_kind[0]   = s2_kind[ROUND_UNITS-1];
      in_stream[0] = s2_stream[ROUND_UNITS-1];
      in_an[0]     = s2_an[ROUND_UNITS-1];
      in_pass[0]   = s2_pass[ROUND_UNITS-1] + 1'b1;
      in_bank[0]   = s2_bank[ROUND_UNITS-1];
      in_block[0]  = s2_block[ROUND_UNITS-1];
    end else begin
      in_valid[0]  = inject_valid;
      in_kind[0]   = inject_kind;
      in_stream[0] = inject_stream;
      in_an[0]     = inject_an;
      in_pass[0]   = '0;
      in_bank[0]   = inject_bank;
      in_block[0]  = inject_block;
    end
  end

  for (genvar unit = 1; unit < ROUND_UNITS; unit++) begin : g_chain
    assign in_valid[unit]  = s2_valid[unit-1];
    assign in_kind[unit]   = s2_kind[unit-1];
    assign in_stream[unit] = s2_stream[unit-1];
    assign in_an[unit]     = s2_an[unit-1];
    assign in_pass[unit]   = s2_pass[unit-1];
    assign in_bank[unit]   = s2_bank[unit-1];
    assign in_block[unit]  = s2_block[unit-1];
  end

  // round units and their tags
  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_unit
    aes_round #(
      .FINAL_ROUND (unit == ROUND_UNITS - 1)
    ) u_round (
      .clk              (clk),
      .in_block         (in_block[unit]),
      .skip_mix_columns (s1_pass[unit] == LAST_PASS),
      .round_key        (round_key[unit]),
      .out_block        (s2_block[unit])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        s1_valid[unit] <= 1'b0;
        s2_valid[unit] <= 1'b0;
      end else begin
        s1_valid[unit] <= in_valid[unit];
        s2_valid[unit] <= s1_valid[unit];
      end
    end

    always_ff @(posedge clk) begin
      s1_kind[unit]   <= in_kind[unit];
      s1_stream[unit] <= in_stream[unit];
      s1_an[unit]     <= in_an[unit];
      s1_pass[unit]   <= in_pass[unit];
      s1_bank[unit]   <= in_bank[unit];
      s2_kind[unit]   <= s1_kind[unit];
      s2_stream[unit] <= s1_stream[unit];
      s2_an[unit]     <= s1_an[unit];
      s2_pass[unit]   <= s1_pass[unit];
      s2_bank[unit]   <= s1_bank[unit];
    end
  end

  // exits
  assign ks_exit_valid  = last_s2_exits && s2_kind[ROUND_UNITS-1] == BLOCK_KEYSTREAM;
  assign ks_exit_block  = s2_block[ROUND_UNITS-1];
  assign j0_exit_valid  = last_s2_exits && s2_kind[ROUND_UNITS-1] == BLOCK_J0;
  assign j0_exit_stream = s2_stream[ROUND_UNITS-1];
  assign j0_exit_an     = s2_an[ROUND_UNITS-1];
  assign j0_exit_block  = s2_block[ROUND_UNITS-1];
  assign h_exit_valid   = last_s2_exits && s2_kind[ROUND_UNITS-1] == BLOCK_H;
  assign h_exit_stream  = s2_stream[ROUND_UNITS-1];
  assign h_exit_an      = s2_an[ROUND_UNITS-1];
  assign h_exit_block   = s2_block[ROUND_UNITS-1];

  // round-key memories: 0 holds rounds 1, 3, 5, 7, 9 and 1 holds rounds 2, 4, 6, 8, 10
  logic         memory_ce    [2];
  logic         memory_we    [2];
  logic [7:0]   memory_addr  [2];
  logic [127:0] memory_rdata [2];
  logic [3:0]   write_round_less;
  logic         write_memory;
  logic [7:0]   write_addr;

  assign write_round_less = rk_write_round - 4'd1;
  assign write_memory     = write_round_less[0];
  assign write_addr       = {rk_write_stream, rk_write_an[0], write_round_less[3:1]};

  for (genvar memory = 0; memory < 2; memory++) begin : g_memory
    sram_rk_256x128 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (memory_ce[memory]),
      .we      (memory_we[memory]),
      .addr    (memory_addr[memory]),
      .wdata   (rk_write_key),
      .rdata   (memory_rdata[memory])
    );
  end

  if (!BANKED) begin : g_direct
    // each unit reads its own memory; the address is registered in the cycle before the block enters
    logic       read_q      [2];
    logic [7:0] read_addr_q [2];
    logic       write_fire;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_q[0] <= 1'b0;
        read_q[1] <= 1'b0;
      end else begin
        read_q[0] <= last_s1_recirculates || inject_next;
        read_q[1] <= s1_valid[0];
      end
    end

    always_ff @(posedge clk) begin
      if (last_s1_recirculates) begin
        read_addr_q[0] <= {s1_stream[1], s1_an[1][0], 3'(s1_pass[1]) + 3'd1};
      end else begin
        read_addr_q[0] <= {inject_next_stream, inject_next_an[0], 3'd0};
      end
      read_addr_q[1] <= {s1_stream[0], s1_an[0][0], 3'(s1_pass[0])};
    end

    assign rk_write_ready = !read_q[write_memory];
    assign write_fire     = rk_write_valid && rk_write_ready;

    for (genvar memory = 0; memory < 2; memory++) begin : g_port
      assign memory_ce[memory]   = read_q[memory] || (write_fire && write_memory == memory[0]);
      assign memory_we[memory]   = !read_q[memory];
      assign memory_addr[memory] = read_q[memory] ? read_addr_q[memory] : write_addr;
      assign round_key[memory]   = memory_rdata[memory];
    end

    assign bank_grant        = bank_request_valid;
    assign bank_grant_select = 1'b0;

    logic unused_bank_inputs;
    assign unused_bank_inputs = ^{bank_request_stream, bank_request_an, bank_busy, bank_clear_valid,
                                  bank_clear_stream, bank_clear_an, inject_next_an[1], rk_write_an[1]};

  end else begin : g_banked
    // two banks of round keys in every unit, loaded from both memories at two keys a cycle
    logic       tag_valid  [2];
    logic [3:0] tag_stream [2];
    logic [1:0] tag_an     [2];
    logic       last_granted;
    logic [1:0] tag_hit;
    logic [1:0] bank_free;
    logic [ROUND_UNITS-1:0] ring_uses_bank [2];

    logic       load_active;
    logic [2:0] load_index;
    logic       load_bank;
    logic [3:0] load_stream;
    logic [1:0] load_an;
    logic       load_data_valid;
    logic [2:0] load_data_index;
    logic       load_start;
    logic       load_choice;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank_state
      for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_use
        assign ring_uses_bank[bank][unit] = (s1_valid[unit] && s1_bank[unit] == bank[0])
                                         || (s2_valid[unit] && s2_bank[unit] == bank[0]);
      end
      assign tag_hit[bank]   = tag_valid[bank] && tag_stream[bank] == bank_request_stream
                            && tag_an[bank] == bank_request_an;
      assign bank_free[bank] = !(|ring_uses_bank[bank]) && !bank_busy[bank]
                            && !(inject_valid && inject_bank == bank[0]);
    end

    assign bank_grant        = bank_request_valid && (|tag_hit);
    assign bank_grant_select = tag_hit[1];
    assign load_choice       = (bank_free[0] && bank_free[1]) ? !last_granted : bank_free[1];
    assign load_start        = bank_request_valid && !(|tag_hit) && !load_active && !load_data_valid
                            && (bank_free[0] || bank_free[1]);

    always_ff @(posedge clk) begin
      if (rst) begin
        tag_valid[0]    <= 1'b0;
        tag_valid[1]    <= 1'b0;
        last_granted    <= 1'b0;
        load_active     <= 1'b0;
        load_index      <= '0;
        load_data_valid <= 1'b0;
      end else begin
        load_data_valid <= load_active;
        if (bank_grant) begin
          last_granted <= bank_grant_select;
        end
        if (load_start) begin
          load_active           <= 1'b1;
          load_index            <= '0;
          tag_valid[load_choice] <= 1'b0;
        end else if (load_active) begin
          load_index <= load_index + 3'd1;
          if (load_index == 3'd4) begin
            load_active <= 1'b0;
          end
        end
        if (load_data_valid && load_data_index == 3'd4) begin
          tag_valid[load_bank] <= 1'b1;
        end
        // an install clears the bank of its association before its H block asks for one
        for (int bank = 0; bank < 2; bank++) begin
          if (bank_clear_valid && tag_stream[bank] == bank_clear_stream && tag_an[bank] == bank_clear_an) begin
            tag_valid[bank] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      load_data_index <= load_index;
      if (load_start) begin
        load_bank   <= load_choice;
        load_stream <= bank_request_stream;
        load_an     <= bank_request_an;
      end
      if (load_data_valid && load_data_index == 3'd4) begin
        tag_stream[load_bank] <= load_stream;
        tag_an[load_bank]     <= load_an;
      end
    end

    assign rk_write_ready = !load_active;

    logic unused_direct_inputs;
    assign unused_direct_inputs = ^{inject_next, inject_next_stream, inject_next_an, rk_write_an[1]};

    for (genvar memory = 0; memory < 2; memory++) begin : g_port
      assign memory_ce[memory]   = load_active || (rk_write_valid && write_memory == memory[0]);
      assign memory_we[memory]   = !load_active;
      assign memory_addr[memory] = load_active ? {load_stream, load_an[0], load_index} : write_addr;
    end

    // unit u holds rounds u+1 and u+1+ROUND_UNITS; round r sits in memory (r-1) mod 2 at index (r-1)/2
    for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_unit_keys
      logic [127:0] key [2][PASSES];

      for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        for (genvar pass = 0; pass < PASSES; pass++) begin : g_pass
          localparam int ROUND_LESS = pass * ROUND_UNITS + unit;
          logic key_write;
          logic key_clk;

          assign key_write = load_data_valid && load_bank == bank[0]
                          && load_data_index == 3'(ROUND_LESS / 2);

          clock_gate u_gate (
            .clk       (clk),
            .enable    (key_write),
            .scan_en   (scan_en),
            .gated_clk (key_clk)
          );

          logic [127:0] stored;

          always_ff @(posedge key_clk) begin
            stored <= memory_rdata[ROUND_LESS % 2];
          end

          assign key[bank][pass] = stored;
        end
      end

      assign round_key[unit] = key[s1_bank[unit]][s1_pass[unit]];
    end
  end

endmodule
