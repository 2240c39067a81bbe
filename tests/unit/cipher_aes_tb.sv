module cipher_aes_tb;
  import kasai_pkg::*;
  import cipher_model_pkg::*;

  parameter int ROUND_UNITS = 2;

  // FIPS-197, Appendix C.1 (AES-128)
  localparam logic [127:0] FIPS_KEY        = 128'h000102030405060708090a0b0c0d0e0f;
  localparam logic [127:0] FIPS_PLAINTEXT  = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] FIPS_CIPHERTEXT = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
  localparam logic [127:0] FIPS_ROUND10    = 128'h13111d7fe3944a17f307a78b4d2b30c5;
  localparam logic [3:0]   STREAM = 4'd3;
  localparam logic [1:0]   AN     = 2'd1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  int errors = 0;

  // expander
  logic         install_go_valid = 1'b0;
  logic         install_go_ready;
  logic         install_done_valid;
  logic [3:0]   install_done_stream;
  logic [1:0]   install_done_an;
  logic         key_write_valid;
  logic [3:0]   key_write_stream;
  logic [1:0]   key_write_an;
  logic [255:0] key_write_word;
  logic         install_hold;
  logic         h_request_valid;
  logic         h_request_ready;
  logic [3:0]   h_request_stream;
  logic [1:0]   h_request_an;
  logic         h_written = 1'b0;
  logic         rk_write_valid;
  logic         rk_write_ready;
  logic [3:0]   rk_write_stream;
  logic [1:0]   rk_write_an;
  logic [3:0]   rk_write_round;
  logic [127:0] rk_write_key;
  logic         bank_clear_valid;
  logic [3:0]   bank_clear_stream;
  logic [1:0]   bank_clear_an;

  // ring, with the bench as the injector
  logic         slot_free_next;
  logic         want_inject = 1'b0;
  logic         inject_next;
  logic         inject_valid = 1'b0;
  logic [127:0] next_block = '0;
  block_kind_e  next_kind = BLOCK_KEYSTREAM;
  logic [127:0] inject_block = '0;
  block_kind_e  inject_kind = BLOCK_KEYSTREAM;
  logic         inject_bank = 1'b0;
  logic         bank_request_valid = 1'b0;
  logic         bank_grant;
  logic         bank_grant_select;
  logic         active_bank = 1'b0;
  logic         ks_exit_valid;
  logic [127:0] ks_exit_block;
  logic         j0_exit_valid;
  logic [3:0]   j0_exit_stream;
  logic [1:0]   j0_exit_an;
  logic [127:0] j0_exit_block;
  logic         h_exit_valid;
  logic [3:0]   h_exit_stream;
  logic [1:0]   h_exit_an;
  logic [127:0] h_exit_block;

  key_expander u_expander (
    .clk                 (clk),
    .rst                 (rst),
    .install_go_valid    (install_go_valid),
    .install_go_ready    (install_go_ready),
    .install_go_stream   (STREAM),
    .install_go_an       (AN),
    .install_go_key_word ({FIPS_KEY, 128'd0}),
    .install_done_valid  (install_done_valid),
    .install_done_stream (install_done_stream),
    .install_done_an     (install_done_an),
    .key_write_valid     (key_write_valid),
    .key_write_stream    (key_write_stream),
    .key_write_an        (key_write_an),
    .key_write_word      (key_write_word),
    .install_hold        (install_hold),
    .h_request_valid     (h_request_valid),
    .h_request_ready     (h_request_ready),
    .h_request_stream    (h_request_stream),
    .h_request_an        (h_request_an),
    .h_written           (h_written),
    .rk_write_valid      (rk_write_valid),
    .rk_write_ready      (rk_write_ready),
    .rk_write_stream     (rk_write_stream),
    .rk_write_an         (rk_write_an),
    .rk_write_round      (rk_write_round),
    .rk_write_key        (rk_write_key),
    .bank_clear_valid    (bank_clear_valid),
    .bank_clear_stream   (bank_clear_stream),
    .bank_clear_an       (bank_clear_an)
  );

  assign inject_next     = want_inject && slot_free_next;
  assign h_request_ready = h_request_valid;

  cipher_ring #(
    .ROUND_UNITS (ROUND_UNITS)
  ) u_ring (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .slot_free_next      (slot_free_next),
    .inject_next         (inject_next),
    .inject_next_stream  (STREAM),
    .inject_next_an      (AN),
    .inject_valid        (inject_valid),
    .inject_block        (inject_block),
    .inject_kind         (inject_kind),
    .inject_stream       (STREAM),
    .inject_an           (AN),
    .inject_bank         (inject_bank),
    .bank_request_valid  (bank_request_valid),
    .bank_request_stream (STREAM),
    .bank_request_an     (AN),
    .bank_grant          (bank_grant),
    .bank_grant_select   (bank_grant_select),
    .bank_busy           ({active_bank, !active_bank} & {2{want_inject}}),
    .bank_clear_valid    (bank_clear_valid),
    .bank_clear_stream   (bank_clear_stream),
    .bank_clear_an       (bank_clear_an),
    .rk_write_valid      (rk_write_valid),
    .rk_write_ready      (rk_write_ready),
    .rk_write_stream     (rk_write_stream),
    .rk_write_an         (rk_write_an),
    .rk_write_round      (rk_write_round),
    .rk_write_key        (rk_write_key),
    .ks_exit_valid       (ks_exit_valid),
    .ks_exit_block       (ks_exit_block),
    .j0_exit_valid       (j0_exit_valid),
    .j0_exit_stream      (j0_exit_stream),
    .j0_exit_an          (j0_exit_an),
    .j0_exit_block       (j0_exit_block),
    .h_exit_valid        (h_exit_valid),
    .h_exit_stream       (h_exit_stream),
    .h_exit_an           (h_exit_an),
    .h_exit_block        (h_exit_block)
  );

  // injection register, as the injector keeps it
  always @(posedge clk) begin
    inject_valid <= inject_next;
    if (inject_next) begin
      inject_block <= next_block;
      inject_kind  <= next_kind;
      inject_bank  <= active_bank;
    end
  end

  // expected exits in injection order
  logic [127:0] expected [$];
  int           injected_at [$];
  int           cycle = 0;
  int           exits = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (inject_valid) begin
      injected_at.push_back(cycle);
    end
    if (ks_exit_valid || h_exit_valid) begin
      if (expected.size() == 0) begin
        $error("exit with nothing expected");
        errors++;
      end else begin
        if ((ks_exit_valid ? ks_exit_block : h_exit_block) !== expected[0]) begin
          $error("exit %0d: got %h, expected %h", exits, ks_exit_valid ? ks_exit_block : h_exit_block,
                 expected[0]);
          errors++;
        end
        if (cycle - injected_at[0] != 20) begin
          $error("exit %0d left %0d cycles after injection", exits, cycle - injected_at[0]);
          errors++;
        end
        void'(expected.pop_front());
        void'(injected_at.pop_front());
        exits++;
      end
    end
    if (j0_exit_valid) begin
      $error("unexpected J0 exit");
      errors++;
    end
    if (inject_valid && u_ring.last_s2_recirculates) begin
      $error("injection met a recirculating block");
      errors++;
    end
    if (rk_write_valid && rk_write_ready && rk_write_round == 4'd10 && rk_write_key !== FIPS_ROUND10) begin
      $error("round key 10: got %h, expected %h", rk_write_key, FIPS_ROUND10);
      errors++;
    end
  end

  task automatic inject_one(input logic [127:0] whitened, input block_kind_e kind);
    next_block  = whitened;
    next_kind   = kind;
    want_inject = 1'b1;
    do @(posedge clk); while (!inject_next);
    #1;
    want_inject = 1'b0;
  endtask

  task automatic get_bank;
    if (ROUND_UNITS == 5) begin
      bank_request_valid = 1'b1;
      do begin
        @(posedge clk);
        #1;
      end while (!bank_grant);
      active_bank        = bank_grant_select;
      bank_request_valid = 1'b0;
    end
  endtask

  logic [127:0] random_block;

  // every S-box entry against the field arithmetic
  logic [7:0] sbox_in = '0;
  logic [7:0] sbox_out;

  aes_sbox u_sbox (
    .in_byte  (sbox_in),
    .out_byte (sbox_out)
  );

  initial begin
    for (int value = 0; value < 256; value++) begin
      sbox_in = 8'(value);
      #1;
      if (sbox_out !== sbox(8'(value))) begin
        $error("S-box %02h: got %02h, expected %02h", value, sbox_out, sbox(8'(value)));
        errors++;
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    // install: round keys, then the H block through the bench
    install_go_valid = 1'b1;
    do @(posedge clk); while (!install_go_ready);
    #1;
    install_go_valid = 1'b0;
    wait (h_request_valid);
    @(posedge clk);
    #1;
    get_bank();
    expected.push_back(encrypt(FIPS_KEY, 128'd0));
    inject_one(FIPS_KEY, BLOCK_H);
    wait (h_exit_valid);
    @(posedge clk);
    #1;
    h_written = 1'b1;
    @(posedge clk);
    #1;
    h_written = 1'b0;
    wait (install_done_valid);
    @(posedge clk);
    #1;

    // the published vector
    get_bank();
    expected.push_back(FIPS_CIPHERTEXT);
    inject_one(FIPS_PLAINTEXT ^ FIPS_KEY, BLOCK_KEYSTREAM);

    // back-to-back blocks against the model
    for (int index = 0; index < 200; index++) begin
      random_block = {$urandom, $urandom, $urandom, $urandom};
      expected.push_back(encrypt(FIPS_KEY, random_block));
      inject_one(random_block ^ FIPS_KEY, BLOCK_KEYSTREAM);
    end
    repeat (40) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d blocks never left the ring", expected.size());
      errors++;
    end
    $display("cipher_aes_tb ROUND_UNITS=%0d: %0d blocks checked, first injection to last exit %0d cycles",
             ROUND_UNITS, exits, cycle);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "time-out");
  end

endmodule
