// Deskew control: steps the read side of the sixteen deskew buffers in lockstep, from the middle of the die.
// Without alignment every active lane discards words on its own until its head carries its latest SDS marker, and
// alignment is reached when every active lane is up and waits there. While aligned, all active lanes step together.
// When some lanes reach a marker and others do not, we take the larger group to be in step: if the lanes at a marker
// are fewer, they lost words and wait there while the others deliver up to theirs, and otherwise the others gained
// words and discard up to their next one. Lane status comes here through a register at each end and is up to three
// steps late, so the lanes' reports are reduced for each of the four heads that the steps in flight may leave, and
// only the choice among the four results waits for the last step.
// An elastic-buffer overflow on an active lane ends a wait or an alignment, since the lost words put the lane out of
// step with the others.
module lphy_deskew_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      active_next,
  input  logic             drop,
  input  logic             rate,
  input  logic [15:0][4:0] status_words,
  input  logic [15:0][4:0] status_marker,
  input  logic [15:0][3:0] status_sds,
  input  logic [15:0]      status_sds_arrived,
  input  logic [15:0]      status_up,
  input  logic [15:0]      status_overflow,
  input  logic [3:0]       read_lane,
  output logic             step,
  output logic             skip_to_sds,
  output logic             skip_to_marker,
  output logic             hold_at_marker,
  output logic             forget,
  output logic             deliver,
  output logic             first,
  output logic             aligned,
  output logic             event_deskew,
  output logic             event_realign,
  output logic [6:0]       skew_read
);

  // A lane may wait at a marker for 64 cycles of channel skew, 3 of synchronizer spread in the elastic buffers
  // and the cycle in which this control sees the last marker, 68 in all. The markers of all lanes reach this control
  // through equal pipelines, so the pipeline adds to the words that the earliest lane must hold, not to its wait.
  // With a status register at each end of the die it holds up to 70 words, 63 in its SRAM and 7 held back in its
  // elastic buffer.
  // A lane that waits at its SDS marker is also held to 68 words since that marker arrived. Words that were ahead of
  // the marker in its buffer delay the start of its wait but not of its filling, and without this bound a lane that
  // never comes up would let the others overflow their elastic buffers before the wait ran out.
  localparam logic [6:0] WAIT_LIMIT = 7'd68;

  logic [15:0]       active;
  logic [15:0][4:0]  words_seen;
  logic [15:0][4:0]  marker_seen;
  logic [15:0][3:0]  sds_seen;
  logic [15:0]       sds_arrived;
  logic [15:0]       up;
  logic [15:0]       overflow_seen;
  logic [15:0]       overdue;
  logic              step_kept;
  logic              step_last;
  logic              step_before;
  logic              catch_kept;
  logic              catch_last;
  logic              catch_before;
  logic              catching;
  logic              plain_in_flight;
  logic              forget_kept;
  logic              forget_last;
  logic              forget_before;
  logic              forget_window;
  logic              drop_seen;
  logic [3:0]        all_words;
  logic [3:0]        all_marker;
  logic [3:0]        any_marker;
  logic [3:0]        any_plain;
  logic [3:0]        all_sds;
  logic [3:0]        any_sds;
  logic [3:0]        any_overdue;
  logic [4:0][15:0]  reached;
  logic [4:0][15:0]  behind;
  logic [4:0][4:0]   reached_count;
  logic [4:0]        active_next_count;
  logic [4:0]        active_count;
  logic [4:0]        early_fewer;
  logic              late_fewer;
  logic [4:0]        early_fewer_seen;
  logic              late_fewer_seen;
  logic [3:0]        in_flight_seen;
  logic              plain_seen;
  logic [4:0]        head_now;
  logic [3:0]        in_flight;
  logic              head_all_words;
  logic              head_all_marker;
  logic              head_any_marker;
  logic              head_any_plain;
  logic              head_all_sds;
  logic              head_any_sds;
  logic              head_any_overdue;
  logic              any_active;
  logic              all_up;
  logic              any_overflow;
  logic              align;
  logic              leave;
  logic              deliver_step;
  logic              realign;
  logic              catch_up;
  logic              discard_late;
  logic              any_waiting;
  logic              wait_ended;
  logic              timeout;
  logic              step_next;
  logic [6:0]        wait_count;
  logic [6:0]        word_phase;
  logic [7:0]        word_time;
  logic [15:0][7:0]  mark_time;
  logic [15:0][7:0]  age;
  logic [3:0]        age_stage;
  logic [15:0]       lane_aligned;
  logic [15:0][7:0]  age_shown;
  logic [15:0]       aligned_shown;
  logic [7:0][7:0]   largest_eight;
  logic [3:0][7:0]   largest_four;
  logic [1:0][7:0]   largest_two;
  logic [7:0]        largest;
  logic              read_aligned;
  logic [7:0]        read_largest;
  logic [7:0]        read_age;
  logic [7:0]        skew_selected;

  // Each lane's enable, loaded at the same edge as the lane's own copy
  always_comb begin
    active_next_count = 5'd0;
    for (int lane = 0; lane < 16; lane++) begin
      active_next_count += {4'd0, active_next[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 16'd0;
      active_count <= 5'd0;
    end else begin
      active <= active_next;
      active_count <= active_next_count;
    end
  end

  // Lane status, one cycle across the die
  always_ff @(posedge clk) begin
    words_seen <= status_words;
    marker_seen <= status_marker;
    sds_seen <= status_sds;
    sds_arrived <= status_sds_arrived;
    up <= status_up;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen <= 16'd0;
    end else begin
      overflow_seen <= status_overflow;
    end
  end

  // All lanes at each of the four words that the steps in flight may leave at their heads
  always_comb begin
    for (int head = 0; head < 4; head++) begin
      all_words[head] = 1'b1;
      all_marker[head] = 1'b1;
      any_marker[head] = 1'b0;
      any_plain[head] = 1'b0;
      all_sds[head] = 1'b1;
      any_sds[head] = 1'b0;
      any_overdue[head] = 1'b0;
      for (int lane = 0; lane < 16; lane++) begin
        if (active[lane]) begin
          all_words[head] &= words_seen[lane][head];
          all_marker[head] &= words_seen[lane][head] && marker_seen[lane][head];
          any_marker[head] |= words_seen[lane][head] && marker_seen[lane][head];
          any_plain[head] |= words_seen[lane][head] && !marker_seen[lane][head];
          all_sds[head] &= words_seen[lane][head] && sds_seen[lane][head];
          any_sds[head] |= words_seen[lane][head] && sds_seen[lane][head];
          any_overdue[head] |= words_seen[lane][head] && sds_seen[lane][head] && overdue[lane] && !sds_arrived[lane];
        end
      end
    end
  end

  // Lanes that have reached a marker at each head, or lie behind one with a word, when every step in flight is one
  // at which the lanes at a marker wait. A lane that reaches its marker within those steps waits from then on.
  // There are five heads, one more than the steps in flight can leave, for the step sent in the same cycle.
  always_comb begin
    for (int head = 0; head < 5; head++) begin
      for (int lane = 0; lane < 16; lane++) begin
        reached[head][lane] = 1'b0;
        for (int position = 0; position <= head; position++) begin
          reached[head][lane] |= words_seen[lane][position] && marker_seen[lane][position];
        end
        reached[head][lane] &= active[lane];
        behind[head][lane] = active[lane] && words_seen[lane][head] && !reached[head][lane];
      end
    end
  end

  // With every active lane counted in one group, the lanes at a marker are fewer when they are less than half.
  always_comb begin
    for (int head = 0; head < 5; head++) begin
      reached_count[head] = 5'd0;
      for (int lane = 0; lane < 16; lane++) begin
        reached_count[head] += {4'd0, reached[head][lane]};
      end
      early_fewer[head] = (reached[head] | behind[head]) == active && |reached[head] && |behind[head]
                       && {reached_count[head], 1'b0} < {1'b0, active_count};
    end
  end

  assign late_fewer = (reached[0] | behind[0]) == active && |reached[0] && |behind[0]
                   && {reached_count[0], 1'b0} >= {1'b0, active_count};

  // The counts are registered, to keep them out of the step decision. With every lane at a marker or holding a
  // word at a head, the groups there stay as they are, so the result still holds a cycle later for the same
  // head, which the step sent meanwhile (step_kept) has moved one place further.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_fewer_seen <= 5'd0;
      late_fewer_seen <= 1'b0;
      in_flight_seen <= 4'd1;
      plain_seen <= 1'b0;
    end else begin
      early_fewer_seen <= early_fewer;
      late_fewer_seen <= late_fewer;
      in_flight_seen <= in_flight;
      plain_seen <= plain_in_flight;
    end
  end

  assign head_now = step_kept ? {in_flight_seen, 1'b0} : {1'b0, in_flight_seen};

  assign any_active = |active;
  assign all_up = &(~active | up);
  assign any_overflow = |(active & overflow_seen);

  // Steps in flight: the one the lanes take at the next edge, and the two they took that their status does not show
  // yet. step goes out to the lanes and an equal copy stays here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_last <= 1'b0;
      step_before <= 1'b0;
      catch_last <= 1'b0;
      catch_before <= 1'b0;
    end else begin
      step_last <= step_kept;
      step_before <= step_last;
      catch_last <= catch_kept;
      catch_before <= catch_last;
    end
  end

  always_comb begin
    case ({1'b0, step_kept} + {1'b0, step_last} + {1'b0, step_before})
      2'd0: in_flight = 4'b0001;
      2'd1: in_flight = 4'b0010;
      2'd2: in_flight = 4'b0100;
      default: in_flight = 4'b1000;
    endcase
  end

  assign head_all_words = |(in_flight & all_words);
  assign head_all_marker = |(in_flight & all_marker);
  assign head_any_marker = |(in_flight & any_marker);
  assign head_any_plain = |(in_flight & any_plain);
  assign head_all_sds = |(in_flight & all_sds);
  assign head_any_sds = |(in_flight & any_sds);
  assign head_any_overdue = |(in_flight & any_overdue);

  // The heads above hold only while every step in flight moved every lane, and the realignment's counts only while
  // none did so at a marker. A realignment therefore starts and ends with no step in flight.
  assign catching = catch_kept || catch_last || catch_before;
  assign plain_in_flight = (step_kept && !catch_kept) || (step_last && !catch_last) || (step_before && !catch_before);

  // Decision
  // After a timeout the lanes' status shows the abandoned SDS markers for three more cycles, until the forget has
  // reached them and come back, so alignment waits that long.
  // An overflow report comes about six cycles after the loss, and a buffer loses words only when full, so the gap is
  // then still behind a full elastic buffer. An alignment made in between is left before the gap reaches a beat.
  assign forget_window = forget_kept || forget_last || forget_before;
  assign align = !aligned && any_active && all_up && head_all_sds && !forget_window && !any_overflow;
  assign leave = aligned && (!all_up || head_any_sds || any_overflow);
  assign deliver_step = aligned && !catching && head_all_words && (head_all_marker || !head_any_marker);
  assign realign = aligned && !leave && !deliver_step && head_any_marker;
  assign catch_up = aligned && !leave && !plain_in_flight && !plain_seen && |(head_now & early_fewer_seen);
  assign discard_late = realign && in_flight[0] && in_flight_seen[0] && late_fewer_seen;
  assign any_waiting = aligned ? realign || catching : head_any_sds && !align;
  assign wait_ended = wait_count == WAIT_LIMIT;
  assign timeout = any_waiting && (wait_ended || (!aligned && !forget_window && (head_any_overdue || any_overflow)));
  assign step_next = align || (deliver_step && !leave) || catch_up;

  // A write that drops receive alignment is seen here one cycle after it takes effect, which keeps its decode at the
  // west end of the die out of the decision loop. The receive map drops the beat delivered in that cycle, and an
  // alignment made in it is dropped too, as one made on markers that came before the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= drop;
    end
  end

  // Commands
  // Without alignment the lanes skip to their SDS markers, and late lanes skip to their next marker in a realignment.
  // Neither skip runs with a step, so the lanes' own discards never meet the steps in flight. A step sent with
  // hold_at_marker leaves every lane whose head is a marker where it is.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      step_kept <= 1'b0;
      hold_at_marker <= 1'b0;
      catch_kept <= 1'b0;
      skip_to_sds <= 1'b0;
      skip_to_marker <= 1'b0;
      aligned <= 1'b0;
      deliver <= 1'b0;
      first <= 1'b0;
      forget <= 1'b0;
      forget_kept <= 1'b0;
      forget_last <= 1'b0;
      forget_before <= 1'b0;
      wait_count <= 7'd0;
      event_deskew <= 1'b0;
      event_realign <= 1'b0;
    end else begin
      step <= step_next && !drop_seen && !timeout;
      step_kept <= step_next && !drop_seen && !timeout;
      hold_at_marker <= catch_up && !drop_seen && !timeout;
      catch_kept <= catch_up && !drop_seen && !timeout;
      skip_to_sds <= aligned ? leave || timeout || drop_seen : !align || drop_seen;
      skip_to_marker <= discard_late && !timeout && !drop_seen;
      aligned <= aligned ? !(leave || timeout || drop_seen) : align && !drop_seen;
      deliver <= step_next && !drop_seen && !timeout;
      first <= align && !drop_seen;
      forget <= timeout;
      forget_kept <= timeout;
      forget_last <= forget_kept;
      forget_before <= forget_last;
      wait_count <= (any_waiting && !timeout) ? wait_count + 7'd1 : 7'd0;
      event_deskew <= timeout || (aligned && any_overflow);
      event_realign <= realign && head_any_plain;
    end
  end

  // Word clock for the skew record: every cycle at 64 GT/s, and 32 of every 65 cycles at 32 GT/s
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_phase <= 7'd0;
      word_time <= 8'd0;
    end else begin
      word_phase <= (word_phase >= 7'd33) ? word_phase - 7'd33 : word_phase + 7'd32;
      if (!rate || word_phase < 7'd32) begin
        word_time <= word_time + 8'd1;
      end
    end
  end

  // Arrival of each lane's latest SDS marker
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (sds_arrived[lane]) begin
        mark_time[lane] <= word_time;
      end
    end
  end

  // Lanes whose latest SDS marker arrived at least 67 words before the last cycle, so 68 by now at 64 GT/s. A marker
  // that arrives meanwhile is not yet in mark_time, so it clears the flag for two cycles.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      overdue[lane] <= !sds_arrived[lane] && (word_time - mark_time[lane]) >= {1'b0, WAIT_LIMIT - 7'd1};
    end
  end

  // Skew at alignment: each lane's marker age against the oldest, taken in the cycle after the alignment (first), so
  // that the decision does not drive these registers. Every age then counts the same extra word, if any, and the
  // last lane's marker, which can arrive in the cycle of the decision, is already in mark_time.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_stage <= 4'd0;
    end else begin
      age_stage <= {age_stage[2:0], first};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_aligned <= 16'd0;
    end else if (first) begin
      lane_aligned <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (!active[lane]) begin
          age[lane] <= 8'd0;
        end else begin
          age[lane] <= word_time - mark_time[lane];
        end
      end
    end
  end

  // The largest age, one comparison a cycle; it is ready five cycles after the alignment, with its first beat.
  always_ff @(posedge clk) begin
    if (age_stage[0]) begin
      for (int index = 0; index < 8; index++) begin
        largest_eight[index] <= (age[2 * index] > age[2 * index + 1]) ? age[2 * index] : age[2 * index + 1];
      end
    end
    if (age_stage[1]) begin
      for (int index = 0; index < 4; index++) begin
        if (largest_eight[2 * index] > largest_eight[2 * index + 1]) begin
          largest_four[index] <= largest_eight[2 * index];
        end else begin
          largest_four[index] <= largest_eight[2 * index + 1];
        end
      end
    end
    if (age_stage[2]) begin
      for (int index = 0; index < 2; index++) begin
        if (largest_four[2 * index] > largest_four[2 * index + 1]) begin
          largest_two[index] <= largest_four[2 * index];
        end else begin
          largest_two[index] <= largest_four[2 * index + 1];
        end
      end
    end
    if (age_stage[3]) begin
      largest <= (largest_two[0] > largest_two[1]) ? largest_two[0] : largest_two[1];
      age_shown <= age;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_shown <= 16'd0;
    end else if (age_stage[3]) begin
      aligned_shown <= lane_aligned;
    end
  end

  // SKEW_N of a register read, saturating at 127 words; 0 for a lane outside the last alignment. The lane comes
  // from the address of the beat in the transmit input register, and the skew is ready in the read's second stage.
  // The ages and lanes that a read sees are copies loaded with the largest age, so that every value of one read
  // comes from one alignment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_aligned <= 1'b0;
      skew_read <= 7'd0;
    end else begin
      read_aligned <= aligned_shown[read_lane];
      if (!read_aligned) begin
        skew_read <= 7'd0;
      end else if (skew_selected > 8'd127) begin
        skew_read <= 7'd127;
      end else begin
        skew_read <= skew_selected[6:0];
      end
    end
    read_age <= age_shown[read_lane];
    read_largest <= largest;
  end

  assign skew_selected = read_largest - read_age;

endmodule
