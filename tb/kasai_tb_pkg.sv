package kasai_tb_pkg;

  typedef bit [10:0][127:0] round_keys_t;
  typedef bit [255:0][7:0] template_t;
  typedef byte unsigned byte_queue_t[$];

  typedef struct packed {
    bit [127:0]  key;
    bit [95:0]   salt;
    bit [31:0]   ssci;
    round_keys_t round_keys;
    bit [127:0]  h;
  } key_record_t;

  typedef struct packed {
    bit [3:0]  stream;
    bit [1:0]  an;
    bit [63:0] pn;
    bit [13:0] length;
    bit [31:0] seed;
    bit        prbs;
    bit [7:0]  header_length;
    bit [31:0] key_id;
  } frame_params_t;

  // events whose place among the descriptors is not known to the bench
  typedef enum bit [3:0] {
    EVENT_CTRL,
    EVENT_THRESHOLD,
    EVENT_PN_WRITE,
    EVENT_INSTALL,
    EVENT_CLEAR_REKEY,
    EVENT_CLEAR_MISSING,
    EVENT_SET_DROP_INVALID,
    EVENT_SET_DROP_EXHAUSTED
  } event_kind_e;

  typedef struct packed {
    event_kind_e kind;
    bit [3:0]    stream;
    bit [1:0]    an;
    bit [63:0]   value;
    bit [31:0]   key_id;
    int          open_index;
    int          close_index;
    int          done_close_index;
  } event_t;

  localparam int NEVER = 32'h7fff_ffff;

  // aes

  function automatic bit [7:0] xtime(bit [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // s-box from the field inverse (through powers of the generator 3) and the affine map,
  // so no table is typed in
  function automatic bit [255:0][7:0] make_sbox();
    bit [7:0] power[256];
    bit [7:0] log[256];
    bit [255:0][7:0] table_out;
    bit [7:0] a = 8'h01;
    for (int i = 0; i < 255; i++) begin
      power[i] = a;
      log[a] = 8'(i);
      a = xtime(a) ^ a;
    end
    for (int x = 0; x < 256; x++) begin
      bit [7:0] b = (x == 0) ? 8'h00 : power[(255 - int'(log[x])) % 255];
      bit [7:0] s;
      for (int i = 0; i < 8; i++)
        s[i] = b[i] ^ b[(i + 4) % 8] ^ b[(i + 5) % 8] ^ b[(i + 6) % 8] ^ b[(i + 7) % 8];
      table_out[x] = s ^ 8'h63;
    end
    return table_out;
  endfunction

  localparam bit [255:0][7:0] SBOX = make_sbox();

  function automatic bit [7:0] sbox(bit [7:0] x);
    return SBOX[x];
  endfunction

  function automatic round_keys_t expand_key(bit [127:0] key);
    /*verilator no_inline_task*/
    round_keys_t rk;
    bit [31:0] w[44];
    bit [7:0] rcon = 8'h01;
    for (int i = 0; i < 4; i++) w[i] = key[127 - 32 * i -: 32];
    for (int i = 4; i < 44; i++) begin
      bit [31:0] t = w[i - 1];
      if (i % 4 == 0) begin
        t = {t[23:0], t[31:24]};
        t = {sbox(t[31:24]), sbox(t[23:16]), sbox(t[15:8]), sbox(t[7:0])};
        t[31:24] ^= rcon;
        rcon = xtime(rcon);
      end
      w[i] = w[i - 4] ^ t;
    end
    for (int r = 0; r < 11; r++) rk[r] = {w[4 * r], w[4 * r + 1], w[4 * r + 2], w[4 * r + 3]};
    return rk;
  endfunction

  // state byte 4c+r is row r of column c, byte 0 in bits 127:120
  function automatic bit [127:0] aes_encrypt(round_keys_t rk, bit [127:0] in);
    /*verilator no_inline_task*/
    bit [7:0] s[16];
    bit [7:0] t[16];
    bit [127:0] state = in ^ rk[0];
    for (int round = 1; round <= 10; round++) begin
      for (int i = 0; i < 16; i++) s[i] = sbox(state[127 - 8 * i -: 8]);
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++)
          t[4 * c + r] = s[4 * ((c + r) % 4) + r];
      if (round != 10)
        for (int c = 0; c < 4; c++) begin
          bit [7:0] a0 = t[4 * c];
          bit [7:0] a1 = t[4 * c + 1];
          bit [7:0] a2 = t[4 * c + 2];
          bit [7:0] a3 = t[4 * c + 3];
          t[4 * c]     = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
          t[4 * c + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
          t[4 * c + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
          t[4 * c + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
        end
      for (int i = 0; i < 16; i++) state[127 - 8 * i -: 8] = t[i];
      state ^= rk[round];
    end
    return state;
  endfunction

  // gcm

  // bit 0 of a field element is bit 127 of the vector
  function automatic bit [127:0] gf128_multiply(bit [127:0] x, bit [127:0] y);
    /*verilator no_inline_task*/
    bit [127:0] z = 0;
    bit [127:0] v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) z ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'h0}) : (v >> 1);
    end
    return z;
  endfunction

  function automatic bit [127:0] block_from_bytes(const ref byte_queue_t data, input int start);
    /*verilator no_inline_task*/
    bit [127:0] block = 0;
    for (int i = 0; i < 16; i++)
      if (start + i < data.size()) block[127 - 8 * i -: 8] = data[start + i];
    return block;
  endfunction

  // 96-bit IV only, which is all that the cipher suite uses
  function automatic void gcm_encrypt(round_keys_t rk, bit [95:0] iv, const ref byte_queue_t aad,
                                      const ref byte_queue_t plain, ref byte_queue_t cipher,
                                      output bit [127:0] tag);
    /*verilator no_inline_task*/
    bit [127:0] h = aes_encrypt(rk, 128'h0);
    bit [127:0] hash = 0;
    bit [31:0] counter = 1;
    cipher = {};
    for (int i = 0; i < aad.size(); i += 16)
      hash = gf128_multiply(hash ^ block_from_bytes(aad, i), h);
    for (int i = 0; i < plain.size(); i += 16) begin
      bit [127:0] stream_block;
      counter++;
      stream_block = aes_encrypt(rk, {iv, counter});
      for (int j = 0; j < 16 && i + j < plain.size(); j++)
        cipher.push_back(plain[i + j] ^ stream_block[127 - 8 * j -: 8]);
    end
    for (int i = 0; i < cipher.size(); i += 16)
      hash = gf128_multiply(hash ^ block_from_bytes(cipher, i), h);
    hash = gf128_multiply(hash ^ {64'(8 * aad.size()), 64'(8 * plain.size())}, h);
    tag = hash ^ aes_encrypt(rk, {iv, 32'h1});
  endfunction

  function automatic key_record_t make_key_record(bit [127:0] key, bit [95:0] salt, bit [31:0] ssci);
    /*verilator no_inline_task*/
    key_record_t record;
    record.key = key;
    record.salt = salt;
    record.ssci = ssci;
    record.round_keys = expand_key(key);
    record.h = aes_encrypt(record.round_keys, 128'h0);
    return record;
  endfunction

  // frames

  function automatic void append_payload(ref byte_queue_t data, input int count, input bit prbs,
                                         input bit [31:0] seed);
    /*verilator no_inline_task*/
    if (!prbs) begin
      for (int k = 0; k < count; k++) begin
        bit [31:0] word = seed + 32'(k / 4);
        data.push_back(word[31 - 8 * (k % 4) -: 8]);
      end
    end else begin
      bit [30:0] r = (seed[30:0] == 0) ? '1 : seed[30:0];
      for (int k = 0; k < count; k++) begin
        bit [7:0] value;
        for (int i = 7; i >= 0; i--) begin
          bit b = r[30] ^ r[27];
          r = {r[29:0], b};
          value[i] = b;
        end
        data.push_back(value);
      end
    end
  endfunction

  function automatic void build_frame(frame_params_t f, template_t header, bit [63:0] sci,
                                      key_record_t k, ref byte_queue_t frame);
    /*verilator no_inline_task*/
    byte_queue_t aad;
    byte_queue_t plain;
    byte_queue_t cipher;
    bit [127:0] tag;
    int secure = int'(f.length) - 12;
    for (int i = 0; i < 12; i++) aad.push_back(header[i]);
    aad.push_back(8'h88);
    aad.push_back(8'he5);
    aad.push_back(8'h2c | 8'(f.an));
    aad.push_back(secure < 48 ? 8'(secure) : 8'h00);
    for (int i = 0; i < 4; i++) aad.push_back(f.pn[31 - 8 * i -: 8]);
    for (int i = 0; i < 8; i++) aad.push_back(sci[63 - 8 * i -: 8]);
    for (int i = 12; i < int'(f.header_length); i++) plain.push_back(header[i]);
    append_payload(plain, int'(f.length) - int'(f.header_length), f.prbs, f.seed);
    gcm_encrypt(k.round_keys, k.salt ^ {k.ssci, f.pn}, aad, plain, cipher, tag);
    frame = aad;
    foreach (cipher[i]) frame.push_back(cipher[i]);
    for (int i = 0; i < 16; i++) frame.push_back(tag[127 - 8 * i -: 8]);
  endfunction

  // context rules

  class context_model;
    bit        enable[16];
    bit        prbs[16];
    bit [7:0]  header_length[16];
    bit [1:0]  current_an[16];
    bit        next_ready[16];
    bit [63:0] threshold[16];
    bit [63:0] pn[64];
    bit        pn_known[64];
    bit [31:0] key_id[64];
    bit [15:0] rekey_pending;
    bit [15:0] next_missing;
    bit [31:0] drop_invalid;
    bit [31:0] drop_exhausted;
    bit        install_rejected;
    int        next_descriptor;
    int        phase[int];
    int        admitted_at[int];

    function context_model copy();
      /*verilator no_inline_task*/
      context_model other = new;
      other.enable = enable;
      other.prbs = prbs;
      other.header_length = header_length;
      other.current_an = current_an;
      other.next_ready = next_ready;
      other.threshold = threshold;
      other.pn = pn;
      other.pn_known = pn_known;
      other.key_id = key_id;
      other.rekey_pending = rekey_pending;
      other.next_missing = next_missing;
      other.drop_invalid = drop_invalid;
      other.drop_exhausted = drop_exhausted;
      other.install_rejected = install_rejected;
      other.next_descriptor = next_descriptor;
      other.phase = phase;
      other.admitted_at = admitted_at;
      return other;
    endfunction

    // control state that the core reset clears; packet numbers and keys are memory
    function void reset_control();
      /*verilator no_inline_task*/
      for (int s = 0; s < 16; s++) begin
        enable[s] = 0;
        prbs[s] = 0;
        header_length[s] = 0;
        current_an[s] = 0;
        next_ready[s] = 0;
        threshold[s] = 0;
      end
      rekey_pending = 0;
      next_missing = 0;
      drop_invalid = 0;
      drop_exhausted = 0;
      install_rejected = 0;
      phase.delete();
      admitted_at.delete();
    endfunction

    function bit [63:0] signature();
      /*verilator no_inline_task*/
      bit [63:0] hash = 64'hcbf2_9ce4_8422_2325;
      for (int s = 0; s < 16; s++) begin
        hash = (hash ^ {enable[s], prbs[s], next_ready[s], current_an[s], header_length[s]}) * 64'h100_0000_01b3;
        hash = (hash ^ threshold[s]) * 64'h100_0000_01b3;
      end
      for (int i = 0; i < 64; i++) begin
        hash = (hash ^ pn[i]) * 64'h100_0000_01b3;
        hash = (hash ^ 64'(key_id[i])) * 64'h100_0000_01b3;
      end
      hash = (hash ^ {rekey_pending, next_missing, drop_invalid}) * 64'h100_0000_01b3;
      hash = (hash ^ {drop_exhausted, 31'(next_descriptor), install_rejected}) * 64'h100_0000_01b3;
      foreach (phase[id]) hash = (hash ^ {32'(id), 32'(phase[id])}) * 64'h100_0000_01b3;
      foreach (admitted_at[id]) hash = (hash ^ {32'(id), 32'(admitted_at[id])}) * 64'h100_0000_01b3;
      return hash;
    endfunction

    function void switch_over(int s);
      /*verilator no_inline_task*/
      current_an[s] = current_an[s] + 2'd1;
      next_ready[s] = 0;
      rekey_pending[s] = 1;
    endfunction

    // one step of an event: the install has two, admission and done; the phase ends at 2 for a
    // finished install, 3 for any other event and 4 for a rejected install
    function void apply_event(event_t e, int id);
      /*verilator no_inline_task*/
      int s = e.stream;
      case (e.kind)
        EVENT_CTRL: begin
          if (!enable[s] && !e.value[0] && current_an[s] != e.value[17:16]) begin
            current_an[s] = e.value[17:16];
            next_ready[s] = 0;
          end
          enable[s] = e.value[0];
          prbs[s] = e.value[1];
          header_length[s] = e.value[15:8];
          phase[id] = 3;
        end
        EVENT_THRESHOLD: begin
          threshold[s] = e.value;
          phase[id] = 3;
        end
        EVENT_PN_WRITE: begin
          pn[{e.stream, e.an}] = e.value;
          pn_known[{e.stream, e.an}] = 1;
          phase[id] = 3;
        end
        EVENT_INSTALL: begin
          if (phase[id] == 0) begin
            if (!enable[s] || e.an == current_an[s] + 2'd1) begin
              install_rejected = 0;
              // round keys are stored by (stream, AN[0]), so the other AN on that storage loses its keys
              key_id[{e.stream, e.an ^ 2'b10}] = 0;
              key_id[{e.stream, e.an}] = e.key_id;
              if (e.an[0] == 1'(current_an[s] + 2'd1)) next_ready[s] = 0;
              phase[id] = 1;
            end else begin
              install_rejected = 1;
              phase[id] = 4;
              admitted_at.delete(id);
            end
          end else begin
            if (e.an == current_an[s] + 2'd1) next_ready[s] = 1;
            phase[id] = 2;
            admitted_at.delete(id);
          end
        end
        EVENT_CLEAR_REKEY: begin
          rekey_pending &= ~e.value[15:0];
          phase[id] = 3;
        end
        EVENT_CLEAR_MISSING: begin
          next_missing &= ~e.value[15:0];
          phase[id] = 3;
        end
        EVENT_SET_DROP_INVALID: begin
          drop_invalid = e.value[31:0];
          phase[id] = 3;
        end
        EVENT_SET_DROP_EXHAUSTED: begin
          drop_exhausted = e.value[31:0];
          phase[id] = 3;
        end
        default: ;
      endcase
    endfunction

    // returns 1 and the frame when the descriptor makes a frame, 0 when it is dropped
    function bit apply_descriptor(bit [63:0] descriptor, output frame_params_t frame);
      /*verilator no_inline_task*/
      int s = descriptor[3:0];
      int length = descriptor[17:4];
      bit [1:0] an;
      bit [63:0] number;
      frame = '0;
      next_descriptor++;
      if (!enable[s] || length < int'(header_length[s]) || length < 14 || length > 9600) begin
        drop_invalid++;
        return 0;
      end
      an = current_an[s];
      number = pn[{descriptor[3:0], an}];
      if (number == 0) begin
        drop_exhausted++;
        if (next_ready[s]) switch_over(s);
        else next_missing[s] = 1;
        return 0;
      end
      pn[{descriptor[3:0], an}] = number + 1;
      if (number >= threshold[s]) begin
        if (next_ready[s]) switch_over(s);
        else next_missing[s] = 1;
      end
      frame.stream = descriptor[3:0];
      frame.an = an;
      frame.pn = number;
      frame.length = descriptor[17:4];
      frame.seed = descriptor[63:32];
      frame.prbs = prbs[s];
      frame.header_length = header_length[s];
      frame.key_id = key_id[{descriptor[3:0], an}];
      return 1;
    endfunction
  endclass

  // descriptors accepted within this many cycles before a register access may still meet it in C0 and C1
  localparam int EVENT_REACH_CYCLES = 12;
  localparam int EVENT_REACH_DESCRIPTORS = 6;

  // an install needs the ring for its round keys and H, so it is never done this soon after admission
  localparam int INSTALL_MIN_CYCLES = 16;


  localparam int OBS_STATE = 0;
  localparam int OBS_PN = 1;
  localparam int OBS_REKEY_PENDING = 2;
  localparam int OBS_NEXT_MISSING = 3;
  localparam int OBS_DROP_INVALID = 4;
  localparam int OBS_DROP_EXHAUSTED = 5;
  localparam int OBS_THRESHOLD = 6;
  localparam int OBS_CTRL = 7;


  class bench_scoreboard;
    string           test_name;
    longint unsigned cycle;
    int              failures;
    bit [63:0]       descriptors[$];
    longint unsigned accept_cycles[$];
    bit              accepted_idle[$];
    int              accepted_count;
    int              descriptor_reset_floor;
    context_model    hypotheses[$];
    event_t          events[$];
    int              open_events[$];
    key_record_t     keys[$];
    template_t       templates[16];
    bit [63:0]       scis[16];
    int              deferred_install[$];
    bit              deferred_rejected[$];
    bit              used_pn[bit [95:0]];
    int              frames_checked;
    int              frames_seen_since_write;
    longint          worst_first_beat;
    int              latency_samples;
    bit              trace;

    function new(string name);
      context_model first = new;
      first.reset_control();
      hypotheses.push_back(first);
      test_name = name;
      worst_first_beat = -1;
      for (int s = 0; s < 16; s++) templates[s] = '0;
      keys.push_back(make_key_record('0, '0, '0));
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL %s: cycle %0d, %0t: %s", test_name, cycle, $realtime, message);
      if (failures >= 10) begin
        $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
        $finish;
      end
    endfunction


    function int window_start();
      int start = accepted_count - EVENT_REACH_DESCRIPTORS;
      for (int i = accepted_count - 1; i >= 0 && i >= accepted_count - 64; i--)
        if (accept_cycles[i] + EVENT_REACH_CYCLES > cycle && i < start) start = i;
      if (start < descriptor_reset_floor) start = descriptor_reset_floor;
      return start;
    endfunction

    function int create_event(event_kind_e kind, int stream, int an, bit [63:0] value, int key_id);
      event_t e;
      e.kind = kind;
      e.stream = 4'(stream);
      e.an = 2'(an);
      e.value = value;
      e.key_id = 32'(key_id);
      e.open_index = NEVER;
      e.close_index = NEVER;
      e.done_close_index = NEVER;
      events.push_back(e);
      foreach (hypotheses[k]) hypotheses[k].phase[events.size() - 1] = 0;
      open_events.push_back(events.size() - 1);
      return events.size() - 1;
    endfunction

    function void open_event(int id);
      if (id >= 0) events[id].open_index = window_start();
    endfunction

    function void close_event(int id);
      if (id >= 0) events[id].close_index = accepted_count;
    endfunction

    function void close_done(int id);
      if (id >= 0) events[id].done_close_index = accepted_count;
    endfunction

    function void dedupe(ref context_model list[$]);
      bit seen[bit [63:0]];
      context_model kept[$];
      foreach (list[k]) begin
        bit [63:0] key = list[k].signature();
        if (!seen.exists(key)) begin
          seen[key] = 1;
          kept.push_back(list[k]);
        end
      end
      list = kept;
      if (list.size() > 400) begin
        fail($sformatf("%0d open outcomes of register accesses; the bench cannot follow", list.size()));
        list = list[0:0];
      end
    endfunction

    function bit done_allowed(context_model h, int id, int boundary, bit tail);
      int admitted;
      if (tail || boundary >= accepted_count) return 1;
      admitted = h.admitted_at[id];
      if (admitted <= 0 || admitted - 1 >= accepted_count) return 1;
      return accept_cycles[boundary] >= accept_cycles[admitted - 1] + INSTALL_MIN_CYCLES;
    endfunction

    // every way that open events can fall at the boundary before descriptor 'boundary'
    function void expand(ref context_model list[$], input int boundary, input bit tail);
      foreach (open_events[n]) begin
        int id = open_events[n];
        event_t e = events[id];
        context_model next[$];
        foreach (list[k]) begin
          context_model h = list[k];
          int phase_now = h.phase.exists(id) ? h.phase[id] : 3;
          if (phase_now >= 2) begin
            next.push_back(h);
            continue;
          end
          if (phase_now == 0) begin
            // one master issues the accesses one after another, so they reach the core in that order
            bit earlier_pending = 0;
            for (int m = 0; m < n; m++)
              if (h.phase.exists(open_events[m]) && h.phase[open_events[m]] == 0) earlier_pending = 1;
            if (boundary < e.open_index || earlier_pending) begin
              next.push_back(h);
              continue;
            end
            if (boundary < e.close_index) next.push_back(h.copy());
            h.apply_event(e, id);
            if (h.phase[id] != 1) begin
              next.push_back(h);
              continue;
            end
            h.admitted_at[id] = boundary;
          end
          if (!done_allowed(h, id, boundary, tail)) begin
            next.push_back(h);
            continue;
          end
          if (boundary < e.done_close_index) next.push_back(h.copy());
          h.apply_event(e, id);
          next.push_back(h);
        end
        list = next;
        dedupe(list);
      end
    endfunction

    function void retire_events();
      int still_open[$];
      foreach (open_events[n]) begin
        int id = open_events[n];
        bit open = 0;
        foreach (hypotheses[k])
          if (hypotheses[k].phase.exists(id) && hypotheses[k].phase[id] < 2) open = 1;
        if (open) still_open.push_back(id);
        else if (events[id].kind != EVENT_INSTALL)
          foreach (hypotheses[k]) hypotheses[k].phase.delete(id);
      end
      open_events = still_open;
    endfunction

    function string describe(frame_params_t f);
      return $sformatf("stream %0d AN %0d PN 0x%016h length %0d %s seed 0x%08h key %0d",
                       f.stream, f.an, f.pn, f.length, f.prbs ? "PRBS" : "counting", f.seed, f.key_id);
    endfunction

    function string describe_observed(const ref byte_queue_t data);
      string text;
      bit [63:0] sci = 0;
      if (data.size() < 28) return $sformatf("%0d bytes", data.size());
      for (int i = 0; i < 8; i++) sci = {sci[55:0], data[20 + i]};
      text = $sformatf("%0d bytes, TCI 0x%02h SL %0d PN low 0x%02h%02h%02h%02h SCI 0x%016h",
                       data.size(), data[14], data[15], data[16], data[17], data[18], data[19], sci);
      for (int s = 0; s < 16; s++) if (scis[s] == sci) text = {text, $sformatf(" (stream %0d)", s)};
      return text;
    endfunction

    function void frame_bytes(frame_params_t f, ref byte_queue_t expected);
      build_frame(f, templates[f.stream], scis[f.stream], keys[f.key_id], expected);
    endfunction

    // the frame just completed at the port, against every open outcome
    function void resolve_frame(const ref byte_queue_t rx_bytes, input longint rx_first_offer, input longint rx_first_taken);
      context_model work[$];
      context_model candidates[$];
      frame_params_t params[$];
      int indices[$];
      context_model survivors[$];
      frame_params_t built[$];
      byte_queue_t expected;
      int matched_index = -1;
      foreach (hypotheses[k]) work.push_back(hypotheses[k].copy());
      while (work.size() > 0) begin
        context_model h = work.pop_front();
        context_model list[$];
        int i = h.next_descriptor;
        if (i >= accepted_count) continue;
        list.push_back(h);
        expand(list, i, 0);
        foreach (list[k]) begin
          frame_params_t f;
          if (list[k].apply_descriptor(descriptors[i], f)) begin
            candidates.push_back(list[k]);
            params.push_back(f);
            indices.push_back(i);
          end else work.push_back(list[k]);
        end
        if (work.size() > 64) dedupe(work);
      end
      if (candidates.size() == 0) begin
        fail($sformatf("frame %0d came out with no descriptor left to explain it: %s",
                       frames_checked, describe_observed(rx_bytes)));
        return;
      end

      foreach (candidates[k]) begin
        frame_params_t f = params[k];
        bit same;
        if (rx_bytes.size() != int'(f.length) + 32) continue;
        if (rx_bytes[14] != (8'h2c | 8'(f.an))) continue;
        if ({rx_bytes[16], rx_bytes[17], rx_bytes[18], rx_bytes[19]} != f.pn[31:0]) continue;
        same = 0;
        foreach (built[b]) if (built[b] == f) same = 1;
        if (!same) begin
          frame_bytes(f, expected);
          if (expected != rx_bytes) continue;
          built.push_back(f);
        end
        survivors.push_back(candidates[k]);
        if (matched_index < 0) matched_index = indices[k];
      end

      if (survivors.size() == 0) begin
        frame_params_t f = params[0];
        int first_difference = -1;
        frame_bytes(f, expected);
        for (int i = 0; i < rx_bytes.size() && i < expected.size(); i++)
          if (rx_bytes[i] != expected[i]) begin
            first_difference = i;
            break;
          end
        fail($sformatf("frame %0d (descriptor %0d, accepted at cycle %0d) differs from %s: got %s, expected %0d bytes; first difference at byte %0d (got 0x%02h, expected 0x%02h)%s",
                       frames_checked, indices[0], accept_cycles[indices[0]], describe(f), describe_observed(rx_bytes),
                       expected.size(), first_difference,
                       first_difference >= 0 ? rx_bytes[first_difference] : 8'h0,
                       first_difference >= 0 ? expected[first_difference] : 8'h0,
                       candidates.size() > 1 ? $sformatf(" (%0d outcomes of register accesses tried)", candidates.size()) : ""));
        hypotheses = candidates[0:0];
        frames_checked++;
        frames_seen_since_write++;
        return;
      end
      dedupe(survivors);
      hypotheses = survivors;
      retire_events();
      if (trace) $display("TRACE cycle %0d frame %0d: descriptor %0d, %s, %0d outcomes", cycle, frames_checked,
                          matched_index, describe_observed(rx_bytes), survivors.size());
      if (trace)
        foreach (hypotheses[k]) begin
          string text = "";
          foreach (open_events[n]) text = {text, $sformatf(" event %0d phase %0d admitted %0d;", open_events[n],
                                           hypotheses[k].phase[open_events[n]],
                                           hypotheses[k].admitted_at.exists(open_events[n]) ? hypotheses[k].admitted_at[open_events[n]] : -1)};
          $display("TRACE   outcome %0d:%s", k, text);
        end
      begin
        frame_params_t f = params[0];
        foreach (candidates[k]) if (candidates[k] == survivors[0]) f = params[k];
        if (used_pn.exists({f.key_id, f.pn}))
          fail($sformatf("PN 0x%016h sent twice under key %0d (stream %0d AN %0d)", f.pn, f.key_id, f.stream, f.an));
        used_pn[{f.key_id, f.pn}] = 1;
      end
      frames_checked++;
      frames_seen_since_write++;

      // first_beat_cycles: edges from the one that took the descriptor to the one that took the
      // frame's first beat, over frames taken into an idle block (no descriptor accepted and
      // tx_tvalid low in the 64 cycles before, no install running) whose first beat was taken
      // at the first edge that offered it
      if (accepted_idle[matched_index] && rx_first_offer == rx_first_taken) begin
        longint latency = rx_first_taken - longint'(accept_cycles[matched_index]);
        latency_samples++;
        if (latency > worst_first_beat) worst_first_beat = latency;
      end
    endfunction

    function void apply_deferred();
      while (deferred_install.size() > 0) begin
        int id = deferred_install.pop_front();
        bit rejected = deferred_rejected.pop_front();
        context_model kept[$];
        foreach (hypotheses[k])
          if ((hypotheses[k].phase[id] == 4) == rejected) kept.push_back(hypotheses[k]);
        if (kept.size() == 0)
          fail($sformatf("INSTALL of stream %0d AN %0d was %s, which no order of the accesses and descriptors explains",
                         events[id].stream, events[id].an, rejected ? "rejected" : "accepted"));
        else hypotheses = kept;
      end
    endfunction

    // every accepted descriptor is through; the rest must all have been dropped
    function void flush_model();
      context_model work[$];
      context_model finished_list[$];
      int lost = -1;
      foreach (hypotheses[k]) work.push_back(hypotheses[k].copy());
      while (work.size() > 0) begin
        context_model h = work.pop_front();
        context_model list[$];
        int i = h.next_descriptor;
        list.push_back(h);
        if (i >= accepted_count) begin
          expand(list, i, 1);
          foreach (list[k]) finished_list.push_back(list[k]);
          continue;
        end
        expand(list, i, 0);
        foreach (list[k]) begin
          frame_params_t f;
          if (list[k].apply_descriptor(descriptors[i], f)) lost = i;
          else work.push_back(list[k]);
        end
        if (work.size() > 64) dedupe(work);
      end
      if (finished_list.size() == 0) begin
        fail($sformatf("descriptor %0d (0x%016h, accepted at cycle %0d) should have made a frame, and none came out",
                       lost, descriptors[lost], accept_cycles[lost]));
        return;
      end
      dedupe(finished_list);
      hypotheses = finished_list;
      retire_events();
      apply_deferred();
    endfunction

    function bit [63:0] model_value(context_model h, int kind, int stream, int an);
      case (kind)
        OBS_STATE:          return 64'({h.next_ready[stream], 2'b00, h.current_an[stream]});
        OBS_PN:             return h.pn[{4'(stream), 2'(an)}];
        OBS_REKEY_PENDING:  return 64'(h.rekey_pending);
        OBS_NEXT_MISSING:   return 64'(h.next_missing);
        OBS_DROP_INVALID:   return 64'(h.drop_invalid);
        OBS_DROP_EXHAUSTED: return 64'(h.drop_exhausted);
        OBS_THRESHOLD:      return h.threshold[stream];
        OBS_CTRL:           return 64'({h.header_length[stream], 6'b0, h.prbs[stream], h.enable[stream]});
        default:            return 0;
      endcase
    endfunction

    // a register read at rest keeps the outcomes that agree with it
    function void observe(string what, int kind, int stream, int an, bit [63:0] value, bit [63:0] mask);
      context_model kept[$];
      // a packet number that software never wrote holds whatever the memory powered up with
      foreach (hypotheses[k])
        if ((kind == OBS_PN && !hypotheses[k].pn_known[{4'(stream), 2'(an)}])
            || (model_value(hypotheses[k], kind, stream, an) & mask) == (value & mask)) kept.push_back(hypotheses[k]);
      if (kept.size() == 0)
        fail($sformatf("%s read 0x%0h, expected 0x%0h", what, value & mask,
                       model_value(hypotheses[0], kind, stream, an) & mask));
      else hypotheses = kept;
    endfunction

    function logic expected_irq(bit [15:0] rekey_enable_shadow);
      bit any = 0;
      bit all = 1;
      foreach (hypotheses[k]) begin
        bit level = |(hypotheses[k].rekey_pending & rekey_enable_shadow);
        any |= level;
        all &= level;
      end
      if (any != all) return 1'bx;
      return any;
    endfunction

  endclass

endpackage
