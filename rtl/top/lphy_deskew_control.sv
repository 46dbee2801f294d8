// Deskew control: steps the read side of the sixteen deskew buffers, in lockstep while receive is aligned.
// While waiting for SDS every active lane discards words until its head carries its latest SDS marker, and alignment
// is reached when every active lane is up and waits there. While aligned, every active lane gives one word per step;
// a lane whose head carries a marker waits for the others, and lanes that are not at a marker while another is
// discard up to their next one. Lane status arrives two steps late, so each lane is judged at the word that its
// steps in flight will leave at its head.
module lphy_deskew_control (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [15:0]      active,
  input  logic             drop,
  input  logic             rate,
  input  logic [15:0][2:0] status_words,
  input  logic [15:0][2:0] status_marker,
  input  logic [15:0][2:0] status_sds,
  input  logic [15:0]      status_sds_arrived,
  input  logic [15:0]      status_up,
  input  logic [3:0]       read_lane,
  output logic [15:0]      step,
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
  localparam logic [6:0] WAIT_LIMIT = 7'd68;

  logic [15:0]       step_last;
  logic              forget_last;
  logic [15:0]       lane_words;
  logic [15:0]       lane_marker;
  logic [15:0]       lane_sds;
  logic [15:0]       head_sds;
  logic [15:0]       head_marker;
  logic [15:0]       head_plain;
  logic              any_active;
  logic              all_up;
  logic              all_sds;
  logic              all_words;
  logic              all_marker;
  logic              any_marker;
  logic              any_sds;
  logic              align;
  logic              leave;
  logic              deliver_step;
  logic              timeout;
  logic [15:0]       waiting;
  logic [15:0]       step_next;
  logic [6:0]        wait_count;
  logic [6:0]        word_phase;
  logic [7:0]        word_time;
  logic [15:0][7:0]  mark_time;
  logic [15:0][7:0]  age;
  logic [3:0]        age_stage;
  logic [15:0]       lane_aligned;
  logic [7:0][7:0]   largest_eight;
  logic [3:0][7:0]   largest_four;
  logic [1:0][7:0]   largest_two;
  logic [7:0]        largest;
  logic              read_aligned;
  logic [7:0]        read_age;
  logic [7:0]        skew_selected;

  // Each lane at the word that its steps in flight leave at its head
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      case ({step[lane], step_last[lane]})
        2'b00: begin
          lane_words[lane] = status_words[lane][0];
          lane_marker[lane] = status_marker[lane][0];
          lane_sds[lane] = status_sds[lane][0];
        end
        2'b11: begin
          lane_words[lane] = status_words[lane][2];
          lane_marker[lane] = status_marker[lane][2];
          lane_sds[lane] = status_sds[lane][2];
        end
        default: begin
          lane_words[lane] = status_words[lane][1];
          lane_marker[lane] = status_marker[lane][1];
          lane_sds[lane] = status_sds[lane][1];
        end
      endcase
    end
  end

  assign head_sds = active & lane_words & lane_sds;
  assign head_marker = active & lane_words & lane_marker;
  assign head_plain = active & lane_words & ~lane_marker;

  assign any_active = |active;
  assign all_up = &(~active | status_up);
  assign all_sds = &(~active | head_sds);
  assign all_words = &(~active | lane_words);
  assign all_marker = &(~active | head_marker);
  assign any_marker = |head_marker;
  assign any_sds = |head_sds;

  // Decision
  // After a timeout the lanes' status shows the abandoned SDS markers for two more cycles, until the forget has
  // reached them, so alignment waits that long.
  assign align = !aligned && any_active && all_up && all_sds && !forget && !forget_last;
  assign leave = aligned && (!all_up || any_sds);
  assign deliver_step = aligned && all_words && (all_marker || !any_marker);

  always_comb begin
    if (!aligned) begin
      waiting = align ? 16'd0 : head_sds;
      step_next = align ? active : active & lane_words & ~lane_sds;
    end else if (leave) begin
      waiting = 16'd0;
      step_next = 16'd0;
    end else if (deliver_step) begin
      waiting = 16'd0;
      step_next = active;
    end else if (any_marker) begin
      waiting = head_marker;
      step_next = head_plain;
    end else begin
      waiting = 16'd0;
      step_next = 16'd0;
    end
  end

  assign timeout = |waiting && wait_count == WAIT_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 16'd0;
      step_last <= 16'd0;
      aligned <= 1'b0;
      deliver <= 1'b0;
      first <= 1'b0;
      forget <= 1'b0;
      forget_last <= 1'b0;
      wait_count <= 7'd0;
      event_deskew <= 1'b0;
      event_realign <= 1'b0;
    end else begin
      step <= (drop || timeout) ? 16'd0 : step_next;
      step_last <= step;
      aligned <= aligned ? !(leave || timeout || drop) : align && !drop;
      deliver <= (align || (deliver_step && !leave)) && !drop && !timeout;
      first <= align && !drop;
      forget <= timeout;
      forget_last <= forget;
      wait_count <= (|waiting && !timeout) ? wait_count + 7'd1 : 7'd0;
      event_deskew <= timeout;
      event_realign <= aligned && !leave && !deliver_step && any_marker && |head_plain;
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
      if (status_sds_arrived[lane]) begin
        mark_time[lane] <= word_time;
      end
    end
  end

  // Skew at alignment: each lane's marker age against the oldest. The last lane's marker can arrive in the cycle of
  // the decision, before its time is recorded, and then has age 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_stage <= 4'd0;
    end else begin
      age_stage <= {age_stage[2:0], align && !drop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_aligned <= 16'd0;
    end else if (align && !drop) begin
      lane_aligned <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (align && !drop) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (!active[lane] || status_sds_arrived[lane]) begin
          age[lane] <= 8'd0;
        end else begin
          age[lane] <= word_time - mark_time[lane];
        end
      end
    end
  end

  // The largest age, one comparison a cycle; it is ready four cycles after the alignment, before its first beat.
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
    end
  end

  // SKEW_N of a register read, saturating at 127 words; 0 for a lane outside the last alignment. The lane comes
  // from the address of the beat in the transmit input register, and the skew is ready in the read's second stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_aligned <= 1'b0;
      skew_read <= 7'd0;
    end else begin
      read_aligned <= lane_aligned[read_lane];
      if (!read_aligned) begin
        skew_read <= 7'd0;
      end else if (skew_selected > 8'd127) begin
        skew_read <= 7'd127;
      end else begin
        skew_read <= skew_selected[6:0];
      end
    end
    read_age <= age[read_lane];
  end

  assign skew_selected = largest - read_age;

endmodule
