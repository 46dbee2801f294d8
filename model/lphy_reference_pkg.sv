// Reference model of rugby_lphy as seen at its ports, for the top-level testbench
`timescale 1ns/1fs

package lphy_reference_pkg;

  // Ordered-set words and sync headers

  localparam logic [63:0] SKP_WORD = 64'hAAAA_AAAA_AAAA_AAAA;
  localparam logic [63:0] EIEOS_WORD = 64'hFF00_FF00_FF00_FF00;
  localparam logic [63:0] SDS_FIRST = 64'h5555_5555_5555_55E1;
  localparam logic [63:0] SDS_SECOND = 64'h5555_5555_5555_5555;

  localparam logic [1:0] HDR_DATA = 2'b10;
  localparam logic [1:0] HDR_ORDERED = 2'b01;

  typedef enum int {WORD_DATA, WORD_SKP, WORD_EIEOS, WORD_SDS} word_kind_t;

  // Register map

  localparam int ADDR_CTRL = 'h000;
  localparam int ADDR_SKP_INTERVAL = 'h001;
  localparam int ADDR_LANE_DISABLE = 'h002;
  localparam int ADDR_STATUS = 'h003;
  localparam int ADDR_EB_OVERFLOW = 'h004;
  localparam int ADDR_EB_UNDERFLOW = 'h005;
  localparam int ADDR_LANE_STATUS = 'h006;
  localparam int ADDR_MISSING = 'h007;
  localparam int ADDR_SEED = 'h010;
  localparam int ADDR_SKEW = 'h020;

  localparam logic [31:0] CTRL_WIDTH = 32'h001;
  localparam logic [31:0] CTRL_REVERSE = 32'h002;
  localparam logic [31:0] CTRL_RATE = 32'h004;
  localparam logic [31:0] CTRL_SCRAMBLE = 32'h008;
  localparam logic [31:0] CTRL_RETRAIN = 32'h100;

  localparam logic [31:0] STATUS_DESKEW = 32'h1;
  localparam logic [31:0] STATUS_MISSING = 32'h2;
  localparam logic [31:0] STATUS_REALIGN = 32'h4;

  localparam int SKP_INTERVAL_RESET = 370;
  localparam int SKP_INTERVAL_FLOOR = 32;

  // Edges before an EIEOS leaves within which a seed write may or may not reach it
  localparam int SEED_WINDOW = 8;

  localparam logic [22:0] SEED_RESET [8] = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB,
                                            23'h010F12, 23'h19CFC9, 23'h0277CE, 23'h1BB807};

  function automatic logic [22:0] default_seed(int logical);
    return SEED_RESET[logical % 8];
  endfunction

  // Errors

  int error_count = 0;
  int error_limit = 40;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // Scrambler

  typedef struct packed {
    logic [22:0] state;
    logic [63:0] word;
  } scrambled_t;

  // Bit-serial form, exactly as the specification writes it. It checks the byte tables below at start-up.
  function automatic scrambled_t scramble_serial(logic [22:0] state, logic [63:0] word);
    scrambled_t result;
    logic feedback;
    for (int k = 0; k < 64; k++) begin
      result.word[k] = word[k] ^ state[22];
      feedback = state[22] ^ state[20] ^ state[17] ^ state[14] ^ state[6] ^ state[1];
      state = {state[21:0], feedback};
    end
    result.state = state;
    return result;
  endfunction

  // The keystream of a word and the state 64 steps later are linear in the state, so each is the XOR of
  // three byte-table lookups. This keeps sixteen lanes each way affordable in simulation.
  logic [63:0] key_table [3][256];
  logic [22:0] step_table [3][256];

  function automatic void build_scrambler_tables();
    scrambled_t serial;
    scrambled_t fast;
    logic [22:0] state;
    logic [63:0] word;
    for (int part = 0; part < 3; part++)
      for (int value = 0; value < 256; value++) begin
        serial = scramble_serial(23'(value << (8 * part)), 64'h0);
        key_table[part][value] = serial.word;
        step_table[part][value] = serial.state;
      end
    state = 23'h1DBFBC;
    for (int trial = 0; trial < 64; trial++) begin
      word = {$urandom(), $urandom()};
      serial = scramble_serial(state, word);
      fast = scramble_word(state, word, 1'b1);
      if (serial != fast)
        report_error($sformatf("scrambler tables disagree with the serial form at state %h", state));
      state = serial.state ^ 23'(trial * 977);
    end
  endfunction

  // Scrambles or descrambles one data word and gives the state 64 steps later; with enable low the word passes
  function automatic scrambled_t scramble_word(logic [22:0] state, logic [63:0] word, bit enable);
    scrambled_t result;
    logic [63:0] key;
    key = key_table[0][state[7:0]] ^ key_table[1][state[15:8]] ^ key_table[2][{1'b0, state[22:16]}];
    result.state = step_table[0][state[7:0]] ^ step_table[1][state[15:8]] ^ step_table[2][{1'b0, state[22:16]}];
    result.word = enable ? (word ^ key) : word;
    return result;
  endfunction

  // Lane map

  function automatic int logical_lane(int physical, bit reverse);
    return reverse ? 15 - physical : physical;
  endfunction

  function automatic bit lane_active(int physical, bit x8, bit reverse);
    if (!x8)
      return 1;
    return reverse ? (physical >= 8) : (physical < 8);
  endfunction

  function automatic logic [15:0] active_mask(bit x8, bit reverse);
    logic [15:0] mask;
    for (int n = 0; n < 16; n++)
      mask[n] = lane_active(n, x8, reverse);
    return mask;
  endfunction

  // Piece k (0 to 15) of a beat is bits 64 k + 63 to 64 k. In x8, logical lane l carries piece l in the
  // first word of a beat and piece 8 + l in the second.
  function automatic int piece_of_word(int logical, bit x8, int half);
    return x8 ? (8 * half + logical) : logical;
  endfunction

  function automatic int words_per_beat(bit x8);
    return x8 ? 2 : 1;
  endfunction

  // Beat contents

  // Beats are a hash of their stream, epoch and index, so both ends can regenerate any beat.
  function automatic logic [63:0] mix64(logic [63:0] value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [63:0] beat_piece(int stream, int epoch, longint index, int piece);
    return mix64({8'(stream), 12'(epoch), 4'(piece), 40'(index)});
  endfunction

  function automatic logic [1023:0] beat_value(int stream, int epoch, longint index);
    logic [1023:0] beat;
    for (int k = 0; k < 16; k++)
      beat[64 * k +: 64] = beat_piece(stream, epoch, index, k);
    return beat;
  endfunction

  // Flit framing at the link-layer pins

  // Bits of ll_rx_flit_start for beat number index after SDS: one 256-byte flit every two beats at
  // 64 GT/s, and the packed 68-byte (17-word) flits at 32 GT/s.
  function automatic logic [31:0] flit_starts(bit rate32, longint index);
    logic [31:0] starts;
    starts = '0;
    if (!rate32) begin
      starts[0] = (index % 2 == 0);
    end else begin
      for (int i = 0; i < 32; i++)
        starts[i] = ((32 * index + i) % 17 == 0);
    end
    return starts;
  endfunction

  // 32 GT/s pacing: cycle c after the release of core reset carries a word when (32 c mod 65) < 32
  function automatic bit paced_slot(longint cycle);
    return ((32 * cycle) % 65) < 32;
  endfunction

  // Bit a of pacing_phases[r] is set when a pacing count that started at a cycle of residue a (mod 65)
  // gives a word in the cycles of residue r
  function automatic logic [64:0] pacing_phases(int residue);
    logic [64:0] phases;
    for (int a = 0; a < 65; a++)
      phases[a] = paced_slot((residue - a + 65) % 65);
    return phases;
  endfunction

  // Configuration beats

  function automatic logic [63:0] config_word(bit write, int address, logic [31:0] data);
    logic [63:0] word;
    word = '0;
    word[63] = write;
    word[43:32] = 12'(address);
    word[31:0] = data;
    return word;
  endfunction

  // Registers

  class lphy_registers;
    logic [31:0] ctrl;
    logic [31:0] skp_interval;
    logic [31:0] lane_disable;
    logic [31:0] status;
    logic [31:0] missing;
    logic [22:0] seed [16];

    function new();
      reset();
    endfunction

    function void reset();
      ctrl = 32'h008;
      skp_interval = SKP_INTERVAL_RESET;
      lane_disable = 0;
      status = 0;
      missing = 0;
      for (int l = 0; l < 16; l++)
        seed[l] = default_seed(l);
    endfunction

    function bit exists(int address);
      return address <= ADDR_MISSING || (address >= ADDR_SEED && address < ADDR_SEED + 16)
             || (address >= ADDR_SKEW && address < ADDR_SKEW + 16);
    endfunction

    // Bits that a read returns with a known value; the rest are set by hardware events
    function logic [31:0] reset_value(int address);
      case (address)
        ADDR_CTRL: return 32'h008;
        ADDR_SKP_INTERVAL: return SKP_INTERVAL_RESET;
        default: begin
          if (address >= ADDR_SEED && address < ADDR_SEED + 16)
            return 32'(default_seed(address - ADDR_SEED));
          return 0;
        end
      endcase
    endfunction

    function logic [31:0] readable_mask(int address);
      case (address)
        ADDR_CTRL: return 32'h00F;
        ADDR_SKP_INTERVAL: return 32'hFFF;
        ADDR_LANE_DISABLE: return 32'hFFFF;
        ADDR_STATUS: return 32'h7;
        ADDR_EB_OVERFLOW: return 32'hFFFF;
        ADDR_EB_UNDERFLOW: return 32'hFFFF;
        ADDR_LANE_STATUS: return 32'h1FFFF;
        ADDR_MISSING: return 32'hFFFF;
        default: begin
          if (address >= ADDR_SEED && address < ADDR_SEED + 16)
            return 32'h7F_FFFF;
          if (address >= ADDR_SKEW && address < ADDR_SKEW + 16)
            return 32'h7F;
          return 0;
        end
      endcase
    endfunction

    // Value of a register holding only software state; hardware-set registers are predicted by the bench
    function logic [31:0] value(int address);
      case (address)
        ADDR_CTRL: return ctrl;
        ADDR_SKP_INTERVAL: return skp_interval;
        ADDR_LANE_DISABLE: return lane_disable;
        ADDR_STATUS: return status;
        ADDR_MISSING: return missing;
        default: begin
          if (address >= ADDR_SEED && address < ADDR_SEED + 16)
            return 32'(seed[address - ADDR_SEED]);
          return 0;
        end
      endcase
    endfunction

    function void write(int address, logic [31:0] data);
      case (address)
        ADDR_CTRL: ctrl = data & 32'h00F;
        ADDR_SKP_INTERVAL: skp_interval = data & 32'hFFF;
        ADDR_LANE_DISABLE: lane_disable = data & 32'hFFFF;
        ADDR_STATUS: status = status & ~(data & 32'h7);
        ADDR_MISSING: missing = 0;
        default: begin
          if (address >= ADDR_SEED && address < ADDR_SEED + 16)
            seed[address - ADDR_SEED] = data[22:0];
        end
      endcase
    endfunction

    function bit x8();
      return ctrl[0];
    endfunction

    function bit reverse();
      return ctrl[1];
    endfunction

    function bit rate32();
      return ctrl[2];
    endfunction

    function bit scramble();
      return ctrl[3];
    endfunction

    function int interval();
      return (skp_interval < SKP_INTERVAL_FLOOR) ? SKP_INTERVAL_FLOOR : int'(skp_interval);
    endfunction
  endclass

  // Link settings of one end

  typedef struct {
    bit x8;
    bit reverse;
    bit rate32;
    bit scramble;
  } link_mode_t;

  // Far-end transmitter: drives the receive lanes

  typedef struct packed {
    logic valid;
    logic start;
    logic [1:0] hdr;
    logic [63:0] data;
  } lane_slot_t;

  // The far end sends one beat stream per epoch, which starts at an SDS. Each far-end logical lane
  // runs on the rx_clk of the physical lane that it is wired to, and, as a retimer would, lengthens or
  // shortens its SKP ordered sets so that its data keeps pace with the far end's nominal 1 GHz.
  class far_end_tx;
    bit x8;
    bit rate32;
    bit scramble;
    bit wired_reversed;
    logic [22:0] seed [16];
    int skp_interval;
    int skp_jitter;
    bit chaos;
    bit chaos_inactive;
    logic [63:0] garbage;
    real delay_ns [16];
    int stream;

    int epoch;
    int lane_epoch [16];
    longint lane_word [16];
    longint lane_sent [16];
    int blocks [16];
    logic [22:0] lfsr [16];
    bit running [16];
    real start_at [16];
    real base [16];
    longint emitted [16];
    longint extra [16];
    longint pace [16];
    int skp_lengths [16][5];

    lane_slot_t queue [16][8];
    bit queue_data [16][8];
    int queue_head [16];
    int queue_count [16];

    bit retrain_pending;
    int retrain_epoch;
    longint retrain_word;
    bit restart_pending [16];
    real restart_time;

    // A slip: some lanes leave out their last data blocks before an SKP
    logic [15:0] slip_lanes;
    logic [15:0] slipped;
    longint slip_word;
    int slip_blocks;

    // Data blocks outside the beat stream that each lane sends between its EIEOS and its SDS
    int training_gap;
    int gap_left [16];
    bit sds_due [16];

    // A pause: some lanes send nothing for some cycles from their next block boundary, or from a given data
    // word of the epoch on, which may fall inside a block
    logic [15:0] pause_lanes;
    int pause_left [16];
    longint pause_word [16];

    function new(int stream_id);
      stream = stream_id;
      x8 = 0;
      rate32 = 0;
      scramble = 1;
      wired_reversed = 0;
      skp_interval = SKP_INTERVAL_RESET;
      skp_jitter = 0;
      chaos = 0;
      chaos_inactive = 0;
      garbage = 64'(stream_id);
      epoch = 0;
      for (int l = 0; l < 16; l++) begin
        seed[l] = default_seed(l);
        delay_ns[l] = 0.0;
        lane_epoch[l] = 0;
        running[l] = 0;
        start_at[l] = 1.0e30;
        restart_pending[l] = 0;
        sds_due[l] = 0;
        gap_left[l] = 0;
        queue_head[l] = 0;
        queue_count[l] = 0;
        pause_left[l] = 0;
        pause_word[l] = -1;
        lane_word[l] = 0;
        lane_sent[l] = 0;
        pace[l] = 0;
        for (int k = 0; k < 5; k++)
          skp_lengths[l][k] = 0;
      end
      retrain_pending = 0;
      slip_lanes = 0;
      slipped = 0;
      slip_blocks = 1;
      training_gap = 0;
      pause_lanes = 0;
    endfunction

    function bit logical_active(int logical);
      return !x8 || logical < 8;
    endfunction

    function int logical_of_physical(int physical);
      return wired_reversed ? 15 - physical : physical;
    endfunction

    // Stops every lane now and starts a new epoch at time when, each lane after its own channel delay
    function void start_epoch_at(real when);
      epoch++;
      retrain_pending = 0;
      for (int l = 0; l < 16; l++) begin
        for (int k = 0; k < 5; k++)
          skp_lengths[l][k] = 0;
        running[l] = 0;
        queue_count[l] = 0;
        restart_pending[l] = 0;
        sds_due[l] = 0;
        lane_epoch[l] = epoch;
        lane_word[l] = 0;
        lane_sent[l] = 0;
        start_at[l] = when + delay_ns[l];
      end
    endfunction

    // Lanes finish their block, go idle and start a new epoch at time when (channel delays may change)
    function void restart_at(real when);
      epoch++;
      retrain_pending = 0;
      restart_time = when;
      for (int l = 0; l < 16; l++)
        restart_pending[l] = 1;
    endfunction

    // EIEOS and SDS on every lane after the same data word, as a transmitter does on RETRAIN
    function bit retrain();
      longint furthest;
      if (busy())
        return 0;
      for (int l = 0; l < 16; l++)
        if (logical_active(l) && (!running[l] || restart_pending[l]))
          return 0;
      furthest = 0;
      for (int l = 0; l < 16; l++)
        if (logical_active(l) && lane_epoch[l] == epoch && lane_word[l] > furthest)
          furthest = lane_word[l];
      epoch++;
      retrain_pending = 1;
      retrain_epoch = epoch;
      retrain_word = furthest;
      return 1;
    endfunction

    function bit all_idle();
      for (int l = 0; l < 16; l++)
        if (logical_active(l) && (running[l] || restart_pending[l]))
          return 0;
      return 1;
    endfunction

    function bit busy();
      if (retrain_pending)
        for (int l = 0; l < 16; l++)
          if (logical_active(l) && lane_epoch[l] != retrain_epoch)
            return 1;
      retrain_pending = 0;
      for (int l = 0; l < 16; l++)
        if (logical_active(l) && (restart_pending[l] || !running[l]))
          return 1;
      return 0;
    endfunction

    // Beats of epoch e that have left the pins on every active lane
    function longint beats_sent(int e);
      longint least;
      least = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int l = 0; l < 16; l++)
        if (logical_active(l)) begin
          longint lane_beats;
          if (lane_epoch[l] < e)
            lane_beats = 0;
          else if (lane_epoch[l] > e)
            lane_beats = least;
          else
            lane_beats = lane_sent[l] / words_per_beat(x8);
          if (lane_beats < least)
            least = lane_beats;
        end
      return least;
    endfunction

    function void push(int l, logic start, logic [1:0] hdr, logic [63:0] data, bit is_data);
      int slot;
      slot = (queue_head[l] + queue_count[l]) % 8;
      queue[l][slot] = {1'b1, start, rate32 ? hdr : 2'b00, data};
      queue_data[l][slot] = is_data;
      queue_count[l]++;
    endfunction

    function void push_ordered_set(int l, word_kind_t kind, int length);
      logic [63:0] first;
      logic [63:0] second;
      case (kind)
        WORD_SKP: begin
          first = SKP_WORD;
          second = SKP_WORD;
        end
        WORD_EIEOS: begin
          first = EIEOS_WORD;
          second = EIEOS_WORD;
        end
        default: begin
          first = SDS_FIRST;
          second = SDS_SECOND;
        end
      endcase
      for (int k = 0; k < length; k++)
        push(l, k == 0, (k == 0) ? HDR_ORDERED : 2'b00, (k == 0) ? first : second, 0);
    endfunction

    function void push_training(int l);
      push_ordered_set(l, WORD_EIEOS, 2);
      lfsr[l] = seed[l];
      gap_left[l] = training_gap;
      sds_due[l] = 1;
      lane_word[l] = 0;
      lane_sent[l] = 0;
      push_sds(l);
    endfunction

    // The SDS once the gap's data blocks have gone; they are scrambled, so the descrambler steps over them
    function void push_sds(int l);
      if (gap_left[l] > 0) begin
        for (int half = 0; half < 2; half++) begin
          scrambled_t scrambled;
          garbage = mix64(garbage);
          scrambled = scramble_word(lfsr[l], garbage, scramble);
          lfsr[l] = scrambled.state;
          push(l, half == 0, (half == 0) ? HDR_DATA : 2'b00, scrambled.word, 0);
        end
        gap_left[l]--;
        return;
      end
      push_ordered_set(l, WORD_SDS, 2);
      sds_due[l] = 0;
      lane_word[l] = 0;
      lane_sent[l] = 0;
      blocks[l] = 0;
    endfunction

    function int skp_length(int l, real now);
      real surplus;
      int length;
      surplus = real'(emitted[l] - extra[l]) - (now - base[l]) * (rate32 ? 32.0 / 65.0 : 1.0);
      length = 2 + int'(surplus);
      if (skp_jitter < 0)
        length = 2;
      else if (skp_jitter == 1)
        length += int'($urandom_range(2)) - 1;
      else if (skp_jitter == 2)
        length += int'($urandom_range(4)) - 2;
      if (length < 1)
        length = 1;
      if (length > 4)
        length = 4;
      return length;
    endfunction

    function void push_next_block(int l, real now);
      if (sds_due[l]) begin
        push_sds(l);
      end else if (retrain_pending && lane_epoch[l] < retrain_epoch && lane_word[l] >= retrain_word) begin
        lane_epoch[l] = retrain_epoch;
        push_training(l);
      end else begin
        if (slip_lanes[l] && !slipped[l] && blocks[l] == skp_interval - slip_blocks) begin
          slip_word = lane_word[l];
          lane_word[l] += 2 * slip_blocks;
          blocks[l] += slip_blocks;
          slipped[l] = 1;
        end
        push_data_or_skp(l, now);
      end
    endfunction

    function void push_data_or_skp(int l, real now);
      if (blocks[l] >= skp_interval) begin
        int length;
        length = skp_length(l, now);
        extra[l] += length - 2;
        skp_lengths[l][length]++;
        push_ordered_set(l, WORD_SKP, length);
        blocks[l] = 0;
      end else begin
        for (int half = 0; half < 2; half++) begin
          longint word;
          longint index;
          int piece;
          scrambled_t scrambled;
          word = lane_word[l] + half;
          index = x8 ? word / 2 : word;
          piece = piece_of_word(l, x8, x8 ? int'(word % 2) : 0);
          scrambled = scramble_word(lfsr[l], beat_piece(stream, lane_epoch[l], index, piece), scramble);
          lfsr[l] = scrambled.state;
          push(l, half == 0, (half == 0) ? HDR_DATA : 2'b00, scrambled.word, 1);
        end
        lane_word[l] += 2;
        blocks[l]++;
      end
    endfunction

    function lane_slot_t idle_slot(bit noisy);
      lane_slot_t slot;
      slot = '0;
      garbage = mix64(garbage);
      slot.data = garbage;
      slot.start = garbage[7];
      slot.hdr = garbage[9:8];
      if (noisy)
        slot.valid = garbage[12];
      return slot;
    endfunction

    // The word that physical lane n presents after the rx_clk edge at time now
    function lane_slot_t next_slot(int physical, real now);
      int l;
      lane_slot_t slot;
      l = logical_of_physical(physical);
      if (!logical_active(l))
        return idle_slot(chaos || chaos_inactive);
      if (queue_count[l] == 0 && restart_pending[l]) begin
        restart_pending[l] = 0;
        running[l] = 0;
        lane_epoch[l] = epoch;
        start_at[l] = restart_time + delay_ns[l];
      end
      if (!running[l]) begin
        if (now < start_at[l])
          return idle_slot(chaos);
        running[l] = 1;
        base[l] = now;
        emitted[l] = 0;
        extra[l] = 0;
        pace[l] = 0;
        queue_count[l] = 0;
        push_training(l);
      end
      if (rate32) begin
        pace[l]++;
        if (!paced_slot(pace[l] - 1))
          return idle_slot(0);
      end
      if (pause_left[l] > 0 && ((pause_lanes[l] && queue_count[l] == 0 && lane_sent[l] > 0)
                                || (pause_word[l] >= 0 && lane_sent[l] >= pause_word[l]))) begin
        pause_left[l]--;
        return idle_slot(0);
      end
      if (queue_count[l] == 0)
        push_next_block(l, now);
      slot = queue[l][queue_head[l]];
      if (queue_data[l][queue_head[l]])
        lane_sent[l]++;
      queue_head[l] = (queue_head[l] + 1) % 8;
      queue_count[l]--;
      emitted[l]++;
      return slot;
    endfunction
  endclass

  // Transmit scoreboard entries, in acceptance order

  typedef enum int {ENTRY_DATA, ENTRY_ZERO, ENTRY_RETRAIN, ENTRY_RESET} entry_kind_t;

  // A retrain entry carries the CTRL settings that its EIEOS applies
  typedef struct {
    entry_kind_t kind;
    longint index;
    longint accepted;
    bit changes_lanes;
    logic [3:0] settings;
    bit reported;
  } tx_entry_t;

  // Far-end receiver: captures the transmit lanes, checks framing, ordered sets, SKP spacing, pacing,
  // scrambling and latency, and matches every data word to the beat that the link layer gave

  typedef enum int {RX_WAIT_EIEOS, RX_EIEOS_SECOND, RX_SDS_FIRST, RX_SDS_SECOND, RX_BLOCK,
                    RX_DATA_SECOND, RX_SKP_SECOND, RX_QUIET} far_rx_state_t;

  class far_end_rx;
    lphy_registers registers;
    int stream;
    tx_entry_t entries [$];
    longint entry_base;

    far_rx_state_t state [16];
    longint pointer [16];
    link_mode_t mode [16];
    bit scramble [16];
    logic [22:0] lfsr [16];
    int half [16];
    int blocks [16];
    int interval_low [16];
    int interval_high [16];
    bit started [16];
    bit gap_allowed [16];
    logic [64:0] phases;

    // A seed written just before an EIEOS leaves may reach it or not, which the first data word tells
    logic [22:0] seed_before [16];
    longint seed_written [16];
    bit seed_open [16];
    logic [22:0] seed_other [16];

    // A settings write taken before the first EIEOS after core reset may share that training
    bit merge_possible [16];
    longint merge_pointer [16];
    logic [3:0] merge_settings [16];
    logic [22:0] merge_lfsr [16];
    logic [64:0] phase_table [65];

    longint interval_cycle [$];
    int interval_value [$];

    longint latency_min;
    longint latency_max;
    longint latency_second_min;
    longint latency_second_max;
    longint words_checked;
    longint skp_seen;
    longint eieos_seen;
    longint blocks_completed;

    function new(lphy_registers register_model, int stream_id);
      registers = register_model;
      stream = stream_id;
      entry_base = 0;
      for (int n = 0; n < 16; n++) begin
        state[n] = RX_WAIT_EIEOS;
        pointer[n] = 0;
        started[n] = 0;
      end
      phases = '1;
      for (int r = 0; r < 65; r++)
        phase_table[r] = pacing_phases(r);
      for (int l = 0; l < 16; l++)
        seed_written[l] = -1000;
      clear_figures();
    endfunction

    function void clear_figures();
      latency_min = 1000;
      latency_max = -1;
      latency_second_min = 1000;
      latency_second_max = -1;
      words_checked = 0;
      skp_seen = 0;
      eieos_seen = 0;
      blocks_completed = 0;
    endfunction

    function longint entry_end();
      return entry_base + entries.size();
    endfunction

    function void add(entry_kind_t kind, longint index, longint accepted, bit changes_lanes, logic [3:0] settings);
      tx_entry_t entry;
      entry.kind = kind;
      entry.index = index;
      entry.accepted = accepted;
      entry.changes_lanes = changes_lanes;
      entry.settings = settings;
      entry.reported = 0;
      entries.push_back(entry);
    endfunction

    function void note_seed(int logical, logic [22:0] previous, longint cycle);
      seed_before[logical] = previous;
      seed_written[logical] = cycle;
    endfunction

    function void note_interval(longint cycle, int value);
      interval_cycle.push_back(cycle);
      interval_value.push_back(value < SKP_INTERVAL_FLOOR ? SKP_INTERVAL_FLOOR : value);
      while (interval_cycle.size() > 8) begin
        void'(interval_cycle.pop_front());
        void'(interval_value.pop_front());
      end
    endfunction

    // SKP_INTERVAL applies from the next SKP or SDS. The scheduler decides a few cycles ahead of the
    // lanes, so a write within 14 cycles of the restart may take effect there or at the next one.
    function void restart_count(int n, longint cycle);
      int effective;
      int low;
      int high;
      effective = SKP_INTERVAL_RESET;
      for (int i = 0; i < interval_cycle.size(); i++)
        if (interval_cycle[i] <= cycle - 14)
          effective = interval_value[i];
      low = effective;
      high = effective;
      for (int i = 0; i < interval_cycle.size(); i++)
        if (interval_cycle[i] > cycle - 14 && interval_cycle[i] <= cycle) begin
          if (interval_value[i] < low)
            low = interval_value[i];
          if (interval_value[i] > high)
            high = interval_value[i];
        end
      interval_low[n] = low;
      interval_high[n] = high;
      blocks[n] = 0;
    endfunction

    // A quiet lane waits at the first retrain that turns it on, so the entries before it can go
    function void drop_entries();
      longint least;
      link_mode_t next;
      least = entry_end();
      for (int n = 0; n < 16; n++) begin
        if (state[n] == RX_QUIET)
          while (pointer[n] < entry_end()) begin
            next = mode_of(entries[pointer[n] - entry_base].settings);
            if (entries[pointer[n] - entry_base].kind == ENTRY_RETRAIN && lane_active(n, next.x8, next.reverse))
              break;
            pointer[n]++;
          end
        if (pointer[n] < least)
          least = pointer[n];
      end
      while (entry_base < least && entries.size() > 0) begin
        void'(entries.pop_front());
        entry_base++;
      end
    endfunction

    // Core reset: every lane waits for EIEOS, after the reset entry, and the pacing phase starts afresh
    function void core_reset(longint after);
      link_mode_t fresh;
      fresh.x8 = 0;
      fresh.reverse = 0;
      fresh.rate32 = 0;
      fresh.scramble = 1;
      for (int n = 0; n < 16; n++) begin
        state[n] = RX_WAIT_EIEOS;
        pointer[n] = after;
        mode[n] = fresh;
        started[n] = 0;
        gap_allowed[n] = 1;
        half[n] = 0;
        merge_possible[n] = 0;
      end
      phases = '1;
      while (interval_cycle.size() > 0) begin
        void'(interval_cycle.pop_front());
        void'(interval_value.pop_front());
      end
      drop_entries();
    endfunction

    function void lane_error(int n, longint cycle, string text);
      report_error($sformatf("transmit lane %0d, launch edge %0d: %s", n, cycle, text));
    endfunction

    // A lane at a block boundary with a retrain due has sent every beat before the cutoff. It may still
    // carry an SKP that was due; a data block here is a beat from after the cutoff, which late_beat
    // reports. Otherwise a lane that the new settings turn off goes quiet, also in the middle of a training.
    function void settle(int n, longint cycle, logic valid, logic start, logic [63:0] data);
      link_mode_t next;
      bit data_start;
      if (!(state[n] inside {RX_BLOCK, RX_SDS_FIRST}) || !retrain_due(n))
        return;
      data_start = (valid === 1'b1 && start === 1'b1 && data !== SKP_WORD && data !== EIEOS_WORD && data !== SDS_FIRST);
      if (state[n] == RX_BLOCK && valid === 1'b1 && start === 1'b1 && data === SKP_WORD && blocks[n] >= interval_low[n])
        return;
      if (state[n] == RX_BLOCK && data_start && merge_possible[n]) begin
        take_merge(n);
        return;
      end
      if (state[n] == RX_BLOCK && data_start && late_beat(n, cycle))
        return;
      if (state[n] == RX_SDS_FIRST && valid === 1'b1)
        return;
      next = mode_of(entries[pointer[n] - entry_base].settings);
      if (!lane_active(n, next.x8, next.reverse)) begin
        if (valid !== 1'b1 && mode[n].rate32 && !must_send(cycle))
          return;
        pointer[n]++;
        state[n] = RX_QUIET;
      end else if (entries[pointer[n] - entry_base].changes_lanes) begin
        gap_allowed[n] = 1;
      end
    endfunction

    // Lane n, the word launched at core_clk edge cycle
    function void capture(int n, longint cycle, logic valid, logic start, logic [1:0] hdr, logic [63:0] data);
      settle(n, cycle, valid, start, data);
      if (state[n] == RX_QUIET) begin
        if (valid !== 1'b0)
          check_wake(n, cycle, start, hdr, data);
        check_header(n, cycle, valid, start, hdr);
        return;
      end

      if (valid !== 1'b1) begin
        if (valid !== 1'b0)
          lane_error(n, cycle, "phy_tx_valid is unknown");
        check_pacing(n, cycle, 0);
        check_header(n, cycle, valid, start, hdr);
        return;
      end
      // The EIEOS of a rate switch is judged under the new rate, in take_eieos
      if (!(start === 1'b1 && data === EIEOS_WORD))
        check_pacing(n, cycle, 1);

      case (state[n])
        RX_WAIT_EIEOS: begin
          if (start !== 1'b1 || data !== EIEOS_WORD)
            lane_error(n, cycle, $sformatf("expected EIEOS, saw %h start %b", data, start));
          else
            take_eieos(n, cycle, hdr);
        end
        RX_EIEOS_SECOND: begin
          if (start !== 1'b0 || data !== EIEOS_WORD)
            lane_error(n, cycle, $sformatf("EIEOS second word %h start %b", data, start));
          state[n] = RX_SDS_FIRST;
        end
        RX_SDS_FIRST: begin
          // A retrain asked for during a training may start over with its own EIEOS
          if (start === 1'b1 && data === EIEOS_WORD && retrain_due(n))
            take_eieos(n, cycle, hdr);
          else if (start !== 1'b1 || data !== SDS_FIRST || (mode[n].rate32 && hdr !== HDR_ORDERED))
            lane_error(n, cycle, $sformatf("expected SDS after EIEOS, saw %h start %b hdr %b", data, start, hdr));
          else
            state[n] = RX_SDS_SECOND;
        end
        RX_SDS_SECOND: begin
          if (start !== 1'b0 || data !== SDS_SECOND)
            lane_error(n, cycle, $sformatf("SDS second word %h start %b", data, start));
          restart_count(n, cycle);
          half[n] = 0;
          state[n] = RX_BLOCK;
        end
        RX_BLOCK: begin
          if (start !== 1'b1) begin
            lane_error(n, cycle, "block does not start with phy_tx_start");
          end else if (data === SKP_WORD) begin
            if (mode[n].rate32 && hdr !== HDR_ORDERED)
              lane_error(n, cycle, $sformatf("SKP header %b", hdr));
            if (blocks[n] < interval_low[n] || blocks[n] > interval_high[n])
              lane_error(n, cycle, $sformatf("SKP after %0d data blocks, expected %0d", blocks[n], interval_low[n]));
            skp_seen++;
            state[n] = RX_SKP_SECOND;
          end else if (data === EIEOS_WORD) begin
            if (!retrain_due(n))
              lane_error(n, cycle, "EIEOS with no retrain asked for, or before every earlier beat was sent");
            else
              take_eieos(n, cycle, hdr);
          end else begin
            if (blocks[n] >= interval_high[n] && !retrain_due(n)) begin
              lane_error(n, cycle, $sformatf("data block where an SKP was due after %0d blocks", blocks[n]));
              blocks[n] = 0;
            end
            if (mode[n].rate32 && hdr !== HDR_DATA)
              lane_error(n, cycle, $sformatf("data block header %b", hdr));
            check_data(n, cycle, data);
            state[n] = RX_DATA_SECOND;
          end
        end
        RX_DATA_SECOND: begin
          if (start !== 1'b0)
            lane_error(n, cycle, "data block one word long");
          if (retrain_due(n))
            complete_block(n, cycle);
          check_data(n, cycle, data);
          blocks[n]++;
          state[n] = RX_BLOCK;
        end
        RX_SKP_SECOND: begin
          if (start !== 1'b0 || data !== SKP_WORD)
            lane_error(n, cycle, $sformatf("SKP second word %h start %b", data, start));
          restart_count(n, cycle);
          state[n] = RX_BLOCK;
        end
        default: ;
      endcase
      check_header(n, cycle, valid, start, hdr);
    endfunction

    // phy_tx_hdr carries a header only with phy_tx_start at 32 GT/s, and a cycle without a word starts no block
    function void check_header(int n, longint cycle, logic valid, logic start, logic [1:0] hdr);
      if (!(valid === 1'b1 && start === 1'b1 && mode[n].rate32) && hdr !== 2'b00)
        lane_error(n, cycle, $sformatf("phy_tx_hdr is %b outside a 32 GT/s block start", hdr));
      if (valid !== 1'b1 && start !== 1'b0)
        lane_error(n, cycle, $sformatf("phy_tx_start is %b without a word", start));
    endfunction

    function link_mode_t mode_of(logic [3:0] settings);
      link_mode_t next;
      next.x8 = settings[0];
      next.reverse = settings[1];
      next.rate32 = settings[2];
      next.scramble = settings[3];
      return next;
    endfunction

    function bit retrain_due(int n);
      return pointer[n] >= entry_base && pointer[n] < entry_end()
             && entries[pointer[n] - entry_base].kind == ENTRY_RETRAIN;
    endfunction

    // The first EIEOS after core reset takes the reset settings, a later one its retrain's. Settings
    // writes taken before the first may share its training: the header tells at 32 GT/s, and otherwise
    // data straight after the SDS does, in take_merge.
    function void take_eieos(int n, longint cycle, logic [1:0] hdr);
      link_mode_t next;
      link_mode_t other;
      logic [3:0] settings;
      settings = 4'b1000;
      merge_possible[n] = 0;
      if (state[n] != RX_WAIT_EIEOS) begin
        settings = entries[pointer[n] - entry_base].settings;
        pointer[n]++;
      end else begin
        for (longint p = pointer[n]; p < entry_end() && entries[p - entry_base].kind == ENTRY_RETRAIN; p++) begin
          merge_pointer[n] = p + 1;
          merge_settings[n] = entries[p - entry_base].settings;
          merge_possible[n] = 1;
        end
        other = mode_of(merge_settings[n]);
        if (merge_possible[n] && (!lane_active(n, other.x8, other.reverse) || (hdr === HDR_ORDERED) != other.rate32)) begin
          merge_possible[n] = 0;
        end else if (merge_possible[n] && hdr === HDR_ORDERED) begin
          settings = merge_settings[n];
          pointer[n] = merge_pointer[n];
          merge_possible[n] = 0;
        end
        merge_lfsr[n] = registers.seed[logical_lane(n, other.reverse)];
      end
      next = mode_of(settings);
      if (next.rate32 && hdr !== HDR_ORDERED)
        lane_error(n, cycle, $sformatf("EIEOS header %b", hdr));
      if (!lane_active(n, next.x8, next.reverse)) begin
        lane_error(n, cycle, "EIEOS on a lane outside the active set");
        state[n] = RX_QUIET;
        return;
      end
      mode[n] = next;
      scramble[n] = next.scramble;
      lfsr[n] = registers.seed[logical_lane(n, next.reverse)];
      seed_open[n] = (cycle - seed_written[logical_lane(n, next.reverse)] <= SEED_WINDOW);
      seed_other[n] = seed_before[logical_lane(n, next.reverse)];
      started[n] = 1;
      gap_allowed[n] = 0;
      half[n] = 0;
      check_pacing(n, cycle, 1);
      eieos_seen++;
      state[n] = RX_EIEOS_SECOND;
      drop_entries();
    endfunction

    // Data after the first SDS: the training after reset took the settings writes, and lanes that they
    // turn off never started
    function void take_merge(int n);
      link_mode_t other;
      other = mode_of(merge_settings[n]);
      mode[n] = other;
      scramble[n] = other.scramble;
      lfsr[n] = merge_lfsr[n];
      pointer[n] = merge_pointer[n];
      merge_possible[n] = 0;
      for (int k = 0; k < 16; k++)
        if (state[k] == RX_WAIT_EIEOS && !lane_active(k, other.x8, other.reverse)) begin
          state[k] = RX_QUIET;
          pointer[k] = merge_pointer[n];
        end
    endfunction

    // A quiet lane wakes only with the EIEOS of a retrain that turns it on
    function void check_wake(int n, longint cycle, logic start, logic [1:0] hdr, logic [63:0] data);
      link_mode_t next;
      longint from;
      if (start !== 1'b1 || data !== EIEOS_WORD) begin
        lane_error(n, cycle, "phy_tx_valid on a lane outside the active set");
        return;
      end
      from = (pointer[n] > entry_base) ? pointer[n] : entry_base;
      for (longint p = from; p < entry_end(); p++)
        if (entries[p - entry_base].kind == ENTRY_RETRAIN) begin
          next = mode_of(entries[p - entry_base].settings);
          if (!lane_active(n, next.x8, next.reverse))
            continue;
          pointer[n] = p;
          state[n] = RX_BLOCK;
          started[n] = 0;
          take_eieos(n, cycle, hdr);
          return;
        end
      lane_error(n, cycle, "EIEOS on a quiet lane with no retrain asked for");
    endfunction

    // Every pacing phase still possible has a word in this cycle
    function bit must_send(longint cycle);
      return (phases & ~phase_table[cycle % 65]) == '0;
    endfunction

    function void check_pacing(int n, longint cycle, bit valid);
      logic [64:0] kept;
      if (!started[n] || state[n] == RX_QUIET)
        return;
      if (!mode[n].rate32) begin
        if (!valid && !gap_allowed[n])
          lane_error(n, cycle, "no word in a 64 GT/s lane slot");
        return;
      end
      if (gap_allowed[n] && !valid)
        return;

      // One phase holds on every lane from the release of core reset, across retrains and rate changes
      kept = phases & (valid ? phase_table[cycle % 65] : ~phase_table[cycle % 65]);
      if (kept == '0) begin
        lane_error(n, cycle, $sformatf("32 GT/s pacing broken (valid %b), or its phase moved since core reset", valid));
        kept = valid ? phase_table[cycle % 65] : ~phase_table[cycle % 65];
      end
      phases = kept;
    endfunction

    function void check_data(int n, longint cycle, logic [63:0] data);
      tx_entry_t entry;
      logic [63:0] expected;
      logic [63:0] plain;
      scrambled_t descrambled;
      scrambled_t other;
      longint latency;
      int piece;
      link_mode_t lane_mode;
      lane_mode = mode[n];
      descrambled = scramble_word(lfsr[n], data, scramble[n]);
      lfsr[n] = descrambled.state;
      plain = descrambled.word;
      if (pointer[n] >= entry_end()) begin
        lane_error(n, cycle, "data word with no beat accepted for it");
        return;
      end
      entry = entries[pointer[n] - entry_base];
      if (entry.kind == ENTRY_RETRAIN || entry.kind == ENTRY_RESET) begin
        lane_error(n, cycle, "data word after a retrain was asked for and before its EIEOS");
        return;
      end
      piece = piece_of_word(logical_lane(n, lane_mode.reverse), lane_mode.x8, half[n]);
      expected = (entry.kind == ENTRY_ZERO) ? 64'h0 : beat_piece(stream, 0, entry.index, piece);
      if (seed_open[n]) begin
        seed_open[n] = 0;
        other = scramble_word(seed_other[n], data, scramble[n]);
        if (plain !== expected && other.word === expected) begin
          plain = other.word;
          lfsr[n] = other.state;
        end
      end
      if (plain !== expected)
        lane_error(n, cycle, $sformatf("beat %0d piece %0d: expected %h, descrambled %h%s", entry.index, piece,
                   expected, plain, entry.kind == ENTRY_ZERO ? " (missing beat, zero data)" : ""));
      latency = cycle - entry.accepted;
      if (half[n] == 0) begin
        if (latency != 5)
          lane_error(n, cycle, $sformatf("beat %0d launched %0d cycles after acceptance, expected 5", entry.index, latency));
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end else begin
        if (!lane_mode.rate32 && latency != 6)
          lane_error(n, cycle, $sformatf("second half of beat %0d after %0d cycles, expected 6", entry.index, latency));
        if (lane_mode.rate32 && latency != 7 && latency != 8)
          lane_error(n, cycle, $sformatf("second half of beat %0d after %0d cycles, expected 7 or 8", entry.index, latency));
        if (latency < latency_second_min) latency_second_min = latency;
        if (latency > latency_second_max) latency_second_max = latency;
      end
      words_checked++;
      if (lane_mode.x8 && half[n] == 0) begin
        half[n] = 1;
      end else begin
        half[n] = 0;
        pointer[n]++;
        if (pointer[n] % 512 == 0)
          drop_entries();
      end
    endfunction

    // Beats accepted up to two edges after a settings write go out with the old settings, and the retrain
    // entry follows them. The beat that completes a block then half filled goes too, so the entries swap.
    function void complete_block(int n, longint cycle);
      tx_entry_t marker;
      longint place;
      place = pointer[n] - entry_base;
      if (place + 1 >= entries.size() || !(entries[place + 1].kind inside {ENTRY_DATA, ENTRY_ZERO}))
        return;
      marker = entries[place];
      entries[place] = entries[place + 1];
      entries[place + 1] = marker;
      blocks_completed++;
    endfunction

    // A data block that starts after the cutoff and before the EIEOS is an error, reported once; the entries
    // then swap so that the rest of the stream is still checked
    function bit late_beat(int n, longint cycle);
      tx_entry_t marker;
      tx_entry_t next;
      longint place;
      place = pointer[n] - entry_base;
      if (place + 1 >= entries.size())
        return 0;
      marker = entries[place];
      next = entries[place + 1];
      if (next.kind != ENTRY_DATA && next.kind != ENTRY_ZERO)
        return 0;
      if (!marker.reported)
        lane_error(n, cycle, $sformatf("beat %0d accepted at edge %0d, %0d edges after the settings write, left with the old settings before the EIEOS",
                   next.index, next.accepted, next.accepted - marker.index));
      marker.reported = 1;
      entries[place] = next;
      entries[place + 1] = marker;
      return 1;
    endfunction

    // Every active lane has sent everything accepted before cycle limit
    function bit drained(longint limit);
      for (int n = 0; n < 16; n++)
        if (state[n] != RX_QUIET && lane_active(n, mode[n].x8, mode[n].reverse))
          for (longint p = pointer[n]; p < entry_end(); p++) begin
            tx_entry_t entry;
            entry = entries[p - entry_base];
            if ((entry.kind == ENTRY_DATA || entry.kind == ENTRY_ZERO) && entry.accepted < limit)
              return 0;
          end
      return 1;
    endfunction
  endclass

  // Receive scoreboard at the link-layer pins

  typedef struct {
    bit rate32;
    longint delivered;
    bit closed;
  } epoch_record_t;

  class rx_scoreboard;
    int stream;
    epoch_record_t epochs [int];
    int current;
    bit waiting;
    longint delivered_total;
    longint drain_until;
    int gap_epoch;
    longint gap_from;
    longint gap_to;
    logic [15:0] gap_pieces;

    function new(int stream_id);
      stream = stream_id;
      current = -1;
      waiting = 1;
      delivered_total = 0;
      drain_until = -1;
      gap_epoch = -1;
    endfunction

    // Beats from index from up to index to of epoch e may be dropped, or delivered with the given pieces
    // wrong; the next beat delivered after them must be beat to
    function void allow_gap(int e, longint from, longint to, logic [15:0] pieces);
      gap_epoch = e;
      gap_from = from;
      gap_to = to;
      gap_pieces = pieces;
    endfunction

    function bit matches_except(logic [1023:0] data, logic [1023:0] wanted, logic [15:0] pieces);
      for (int k = 0; k < 16; k++)
        if (!pieces[k] && data[64 * k +: 64] !== wanted[64 * k +: 64])
          return 0;
      return 1;
    endfunction

    function void open_epoch(int e, bit rate32);
      epoch_record_t record;
      record.rate32 = rate32;
      record.delivered = 0;
      record.closed = 0;
      epochs[e] = record;
    endfunction

    // Receive may stop after cycle: the current epoch ends once the pipeline drains, and the next
    // delivered beat must be the first of a newer epoch
    function void interrupt(longint cycle, int drain);
      if (cycle + drain > drain_until)
        drain_until = cycle + drain;
      waiting = 1;
    endfunction

    function bit epoch_live(int e);
      return epochs.exists(e) && e == current && !waiting;
    endfunction

    function void deliver(longint cycle, logic [1023:0] data, logic [31:0] flit_start);
      int found;
      longint index;
      found = -1;
      if (current >= 0 && (!waiting || cycle <= drain_until)) begin
        index = epochs[current].delivered;
        if (data === beat_value(stream, current, index)) begin
          found = current;
        end else if (current == gap_epoch && index >= gap_from && index < gap_to) begin
          if (matches_except(data, beat_value(stream, current, index), gap_pieces)) begin
            found = current;
          end else if (data === beat_value(stream, current, gap_to)) begin
            epochs[current].delivered = gap_to;
            found = current;
          end
        end
      end
      if (found < 0) begin
        foreach (epochs[e])
          if (e > current && !epochs[e].closed && epochs[e].delivered == 0 && found < 0)
            if (data === beat_value(stream, e, 0))
              found = e;
        if (found < 0) begin
          string where;
          int newest;
          logic [1023:0] wanted;
          logic [15:0] matching;
          newest = -1;
          foreach (epochs[e])
            if (e > newest)
              newest = e;
          if (current >= 0 && !(waiting && cycle > drain_until))
            wanted = beat_value(stream, current, epochs[current].delivered);
          else
            wanted = beat_value(stream, newest, 0);
          for (int k = 0; k < 16; k++)
            matching[k] = (data[64 * k +: 64] === wanted[64 * k +: 64]);
          where = (current >= 0) ? $sformatf("epoch %0d beat %0d", current, epochs[current].delivered) : "none";
          report_error($sformatf("ll_rx beat at cycle %0d matches no expected beat (next expected: %s%s); pieces right: %b",
                       cycle, where, waiting && cycle > drain_until ? ", or the first beat of a newer epoch" : "", matching));
          return;
        end
        if (current >= 0 && found != current)
          epochs[current].closed = 1;
        current = found;
        waiting = 0;
      end
      index = epochs[current].delivered;
      if (flit_start !== flit_starts(epochs[current].rate32, index))
        report_error($sformatf("ll_rx_flit_start %h at epoch %0d beat %0d, expected %h", flit_start, current, index,
                     flit_starts(epochs[current].rate32, index)));
      epochs[current].delivered++;
      delivered_total++;
    endfunction

    function longint delivered(int e);
      return epochs.exists(e) ? epochs[e].delivered : 0;
    endfunction
  endclass

endpackage
