// Controller: start and abort handshakes, search phases, pass timing and readout schedule.

module sre_ctrl #(
  parameter int NUM_ENGINES = 6,
  parameter int SELECT_BITS = 3
) (
  input  logic                   clk,
  input  logic                   config_clk,          // gated, runs when a start is taken
  input  logic                   reset,

  // HANDSHAKES
  input  logic                   start_req,
  input  logic                   abort_req,
  input  logic                   done_ack,
  output logic                   start_ack,
  output logic                   abort_ack,
  output logic                   done_req,
  output logic                   busy,
  output logic                   config_clock_enable,

  // START SNAPSHOT
  input  logic [23:0]            snap_f_start,
  input  logic [23:0]            snap_f_step,
  input  logic [7:0]             snap_bins,
  input  logic [1:0]             snap_records,
  input  logic [15:0]            snap_lags,
  input  logic [3:0]             snap_shift,
  output logic [15:0]            lags,
  output logic [3:0]             shift,

  // CAPTURE
  output logic                   capture_open,
  output logic                   capture_close,
  input  logic                   capture_done,

  // PASSES
  output logic                   pass_start,
  output logic                   pass_stop,
  input  logic                   lag_last,
  output logic [NUM_ENGINES-1:0] frequency_load,
  output logic [23:0]            frequency_word,

  // READOUT
  output logic                   readout_busy,
  output logic [SELECT_BITS-1:0] power_select,
  output logic                   power_accumulate,
  output logic                   spectrum_enable,
  output logic                   spectrum_write,
  output logic [7:0]             spectrum_address,
  output logic                   spectrum_read_load,
  output logic                   bin_consider,
  output logic                   bin_restart,
  output logic                   bin_finish,
  output logic [7:0]             bin_address,
  output logic [23:0]            bin_frequency,
  input  logic                   peak_done,
  input  logic [7:0]             peak_address,
  input  logic [23:0]            peak_frequency,

  // RESULT
  output logic                   message_start,
  output logic                   hold_load,
  output logic [7:0]             coarse_index,
  output logic [3:0]             zoom1_index,
  input  logic                   message_busy
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    CAPTURE,
    STREAM,
    WAIT_PEAK,
    MESSAGE
  } state_t;

  localparam logic [1:0] COARSE = 2'd0;
  localparam logic [1:0] ZOOM1 = 2'd1;
  localparam logic [1:0] ZOOM2 = 2'd2;

  localparam logic [7:0] MAX_BINS = 8'd144;
  localparam logic [7:0] ZOOM1_ADDRESS = 8'd160;
  localparam logic [7:0] ZOOM2_ADDRESS = 8'd176;
  localparam logic [8:0] ENGINES = 9'(NUM_ENGINES);
  localparam logic [SELECT_BITS-1:0] LAST_SLOT = SELECT_BITS'(NUM_ENGINES - 1);

  // Pass timer values, counted from the cycle in which pass_start is high. The first sample reaches the
  // broadcast registers 10 cycles later, and engine e takes its frequency word 9 - E + e cycles after the
  // start, just before its phase register restarts. The accumulators are final 2,060 cycles after the start
  // and are read one engine a cycle, or one every other cycle when a stored word is added. The next pass
  // starts 2,047 + E or 2,046 + 2E cycles after the last one, so that its first sample reaches the
  // accumulators just after the last engine has been read.
  localparam logic [11:0] LOAD_TIME = 12'(8 - NUM_ENGINES);
  localparam logic [11:0] DESCRIPTOR_TIME = 12'd1024;
  localparam logic [11:0] NEXT_PASS_WRITE_TIME = 12'(2046 + NUM_ENGINES);
  localparam logic [11:0] NEXT_PASS_UPDATE_TIME = 12'(2045 + 2 * NUM_ENGINES);
  localparam logic [11:0] TIMER_IDLE = 12'hFFF;

  state_t state;

  // START AND ABORT
  // An abort drops a start that has not been taken by acknowledging it without a search.
  logic start_pending;
  logic abort_take;
  logic start_take;
  logic cancel;

  assign start_pending = start_req & ~start_ack;
  assign abort_take = abort_req & ~abort_ack;
  assign start_take = start_pending & (state == IDLE) & ~abort_req & ~abort_ack;
  assign cancel = abort_take & (state != IDLE) & (state != MESSAGE);

  always_ff @(posedge clk) begin
    if (reset) begin
      start_ack <= 1'b0;
      abort_ack <= 1'b0;
    end else begin
      if (start_take | (start_pending & abort_take))
        start_ack <= 1'b1;
      else if (~start_req)
        start_ack <= 1'b0;

      if (abort_take)
        abort_ack <= 1'b1;
      else if (~abort_req)
        abort_ack <= 1'b0;
    end
  end

  // CONFIGURATION COPY
  logic [23:0] f_start;
  logic [23:0] f_step;
  logic [7:0]  bin_count;
  logic [1:0]  records;

  assign config_clock_enable = start_take | reset;

  always_ff @(posedge config_clk) begin
    if (reset) begin
      f_start <= 24'd0;
      f_step <= 24'd0;
      bin_count <= 8'd0;
      records <= 2'd0;
      lags <= 16'd0;
      shift <= 4'd0;
    end else begin
      f_start <= snap_f_start;
      f_step <= snap_f_step;
      bin_count <= snap_bins;
      records <= snap_records;
      lags <= snap_lags;
      shift <= snap_shift;
    end
  end

  // ZOOM SPACINGS
  // Zoom bin j lies at c + (2j - E + 1) h, generated as c - (E - 1) h plus steps of 2h.
  logic        bins_valid;
  logic [23:0] zoom1_half;
  logic [23:0] zoom2_half;
  logic [23:0] zoom1_offset;
  logic [23:0] zoom2_offset;

  assign bins_valid = (bin_count != 8'd0) & (bin_count <= MAX_BINS);
  assign zoom1_half = f_step >> 3;
  assign zoom2_half = f_step >> 5;
  assign zoom1_offset = 24'((NUM_ENGINES - 1) * zoom1_half);
  assign zoom2_offset = 24'((NUM_ENGINES - 1) * zoom2_half);

  // CURRENT PASS
  logic [1:0]  phase;
  logic [2:0]  record;
  logic [7:0]  pass_bin;                // first coarse bin of the pass
  logic [11:0] timer;
  logic [23:0] base;
  logic [23:0] step;
  logic [23:0] offset;
  logic [2:0]  last_record_index;
  logic        first_record;
  logic        last_record;
  logic        record_start;
  logic        record_end;
  logic        next_pass_due;

  assign last_record_index = (3'd1 << records) - 3'd1;
  assign first_record = (record == 3'd0);
  assign last_record = (record == last_record_index);
  assign record_start = (phase != COARSE) | (pass_bin == 8'd0);
  assign record_end = (phase != COARSE) | ({1'b0, pass_bin} + ENGINES >= {1'b0, bin_count});
  assign next_pass_due = (state == STREAM) & (timer == (first_record ? NEXT_PASS_WRITE_TIME : NEXT_PASS_UPDATE_TIME));

  // SEARCH SEQUENCE
  assign message_start = (state == WAIT_PEAK) & peak_done & (phase == ZOOM2) & ~abort_take;
  assign hold_load = message_start & ~done_req & ~done_ack;

  // A result that completes while the previous one is still being copied goes out on the result bus only.
  always_ff @(posedge clk) begin
    if (reset)
      done_req <= 1'b0;
    else if (hold_load)
      done_req <= 1'b1;
    else if (done_ack)
      done_req <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      capture_open <= 1'b0;
      capture_close <= 1'b0;
      pass_start <= 1'b0;
      pass_stop <= 1'b0;
      timer <= TIMER_IDLE;
      phase <= COARSE;
      record <= 3'd0;
      pass_bin <= 8'd0;
    end else begin
      capture_open <= 1'b0;
      capture_close <= 1'b0;
      pass_start <= 1'b0;
      pass_stop <= 1'b0;
      if (timer != TIMER_IDLE)
        timer <= timer + 12'd1;

      if (cancel) begin
        state <= IDLE;
        busy <= 1'b0;
        capture_close <= 1'b1;
        pass_stop <= 1'b1;
      end else begin
        case (state)
          CHECK: begin
            if (bins_valid) begin
              phase <= COARSE;
              record <= 3'd0;
              pass_bin <= 8'd0;
              capture_open <= 1'b1;
              state <= CAPTURE;
            end else begin
              state <= IDLE;
              busy <= 1'b0;
            end
          end

          CAPTURE: begin
            if (capture_done) begin
              pass_start <= 1'b1;
              timer <= 12'd0;
              state <= STREAM;
            end
          end

          STREAM: begin
            if (next_pass_due) begin
              if (~record_end) begin
                pass_bin <= pass_bin + ENGINES[7:0];
                pass_start <= 1'b1;
                timer <= 12'd0;
              end else if (~last_record) begin
                record <= record + 3'd1;
                pass_bin <= 8'd0;
                capture_open <= 1'b1;
                state <= CAPTURE;
              end else begin
                state <= WAIT_PEAK;
              end
            end
          end

          WAIT_PEAK: begin
            if (peak_done) begin
              if (phase == ZOOM2) begin
                state <= MESSAGE;
              end else begin
                phase <= phase + 2'd1;
                record <= 3'd0;
                pass_start <= 1'b1;
                timer <= 12'd0;
                state <= STREAM;
              end
            end
          end

          MESSAGE: begin
            if (~message_busy) begin
              state <= IDLE;
              busy <= 1'b0;
            end
          end

          // IDLE, and the unused codes
          default: begin
            if (start_take) begin
              state <= CHECK;
              busy <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // FREQUENCY PLAN
  // base and step describe the phase in progress. offset is (E - 1) h of the next zoom.
  always_ff @(posedge clk) begin
    if ((state == CHECK) & bins_valid) begin
      base <= f_start;
      step <= f_step;
      offset <= zoom1_offset;
    end else if ((state == WAIT_PEAK) & peak_done & (phase == COARSE)) begin
      base <= peak_frequency - offset;
      step <= {zoom1_half[22:0], 1'b0};
      offset <= zoom2_offset;
    end else if ((state == WAIT_PEAK) & peak_done & (phase == ZOOM1)) begin
      base <= peak_frequency - offset;
      step <= {zoom2_half[22:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WAIT_PEAK) & peak_done & (phase == COARSE))
      coarse_index <= peak_address;
    if ((state == WAIT_PEAK) & peak_done & (phase == ZOOM1))
      zoom1_index <= peak_address[3:0];
  end

  // FREQUENCY LOADS
  // Engine e takes its word at the edge that ends cycle LOAD_TIME + 1 + e of the pass.
  logic load_trigger;

  assign load_trigger = (state == STREAM) & (timer == LOAD_TIME);

  always_ff @(posedge clk) begin
    if (reset)
      frequency_load <= '0;
    else if (load_trigger)
      frequency_load <= NUM_ENGINES'(1);
    else
      frequency_load <= frequency_load << 1;
  end

  always_ff @(posedge clk) begin
    if (load_trigger & record_start)
      frequency_word <= base;
    else if (load_trigger | (|frequency_load[NUM_ENGINES-2:0]))
      frequency_word <= frequency_word + step;
  end

  // READOUT DESCRIPTOR
  // Copied in mid-pass, after the previous readout has ended and before the next pass can start.
  logic       readout_coarse;
  logic       readout_first_record;
  logic       readout_last_record;
  logic       readout_record_start;
  logic       readout_phase_end;
  logic [7:0] readout_base;

  always_ff @(posedge clk) begin
    if (reset) begin
      readout_coarse <= 1'b0;
      readout_first_record <= 1'b0;
      readout_last_record <= 1'b0;
      readout_record_start <= 1'b0;
      readout_phase_end <= 1'b0;
      readout_base <= 8'd0;
    end else if ((state == STREAM) & (timer == DESCRIPTOR_TIME)) begin
      readout_coarse <= (phase == COARSE);
      readout_first_record <= first_record;
      readout_last_record <= last_record;
      readout_record_start <= record_start;
      readout_phase_end <= record_end & last_record;
      if (phase == COARSE)
        readout_base <= pass_bin;
      else if (phase == ZOOM1)
        readout_base <= ZOOM1_ADDRESS;
      else
        readout_base <= ZOOM2_ADDRESS;
    end
  end

  // READOUT SLOTS
  // The slots start three cycles after the last sample leaves the lag unit, when the accumulators are final.
  logic [2:0]             last_delay;
  logic                   readout_trigger;
  logic                   readout_active;
  logic [3:0]             readout_count;
  logic                   slot_issue;
  logic [SELECT_BITS-1:0] slot;
  logic [7:0]             slot_address;
  logic                   slot_active;

  assign readout_trigger = last_delay[2];
  assign slot_issue = readout_trigger | (readout_active & (readout_first_record | ~readout_count[0]));

  always_comb begin
    if (readout_trigger)
      slot = '0;
    else if (readout_first_record)
      slot = readout_count[SELECT_BITS-1:0];
    else
      slot = readout_count[SELECT_BITS:1];
  end

  assign slot_address = readout_base + 8'(slot);
  assign slot_active = ~readout_coarse | (slot_address < bin_count);

  always_ff @(posedge clk) begin
    if (reset | cancel) begin
      last_delay <= 3'd0;
      readout_active <= 1'b0;
      readout_count <= 4'd0;
    end else begin
      last_delay <= {last_delay[1:0], lag_last & (state != IDLE)};
      if (readout_trigger) begin
        readout_active <= 1'b1;
        readout_count <= 4'd1;
      end else if (readout_active) begin
        readout_count <= readout_count + 4'd1;
        if (slot_issue & (slot == LAST_SLOT))
          readout_active <= 1'b0;
      end
    end
  end

  // READOUT PIPELINE
  // A slot reads its stored word as it enters stage 0, where the engine is selected. Stage 2 adds the stored
  // word and stage 3 writes the sum and feeds the peak tracker.
  logic [3:0] stage_valid;
  logic [2:0] stage_active;
  logic [2:0] stage_accumulate;
  logic [3:0] stage_consider;
  logic [3:0] stage_restart;
  logic [3:0] stage_finish;
  logic [2:0] stage_first_slot;
  logic [7:0] stage_address [4];

  always_ff @(posedge clk) begin
    if (reset | cancel)
      stage_valid <= 4'd0;
    else
      stage_valid <= {stage_valid[2:0], slot_issue};
  end

  always_ff @(posedge clk) begin
    stage_active <= {stage_active[1:0], slot_active};
    stage_accumulate <= {stage_accumulate[1:0], ~readout_first_record};
    stage_consider <= {stage_consider[2:0], slot_active & readout_last_record};
    stage_restart <= {stage_restart[2:0], readout_last_record & readout_record_start & (slot == '0)};
    stage_finish <= {stage_finish[2:0], readout_phase_end & (slot == LAST_SLOT)};
    stage_first_slot <= {stage_first_slot[1:0], readout_record_start & (slot == '0)};
    stage_address[0] <= slot_address;
    for (int s = 1; s < 4; s++)
      stage_address[s] <= stage_address[s - 1];
    if (slot_issue)
      power_select <= slot;
  end

  assign readout_busy = |stage_valid;
  assign power_accumulate = stage_accumulate[2];
  assign bin_consider = stage_valid[3] & stage_consider[3];
  assign bin_restart = stage_valid[3] & stage_restart[3];
  assign bin_finish = stage_valid[3] & stage_finish[3];
  assign bin_address = stage_address[3];

  // SPECTRUM COMMANDS
  // Reads go out with the slots and writes from stage 2. With a slot every other cycle they never meet.
  logic read_due;
  logic write_due;

  assign read_due = slot_issue & slot_active & ~readout_first_record;
  assign write_due = stage_valid[2] & stage_active[2];

  always_ff @(posedge clk) begin
    if (reset | cancel) begin
      spectrum_enable <= 1'b0;
      spectrum_write <= 1'b0;
      spectrum_read_load <= 1'b0;
    end else begin
      spectrum_enable <= read_due | write_due;
      spectrum_write <= write_due;
      spectrum_read_load <= spectrum_enable & ~spectrum_write;
    end
  end

  always_ff @(posedge clk) begin
    if (write_due)
      spectrum_address <= stage_address[2];
    else
      spectrum_address <= slot_address;
  end

  // BIN FREQUENCY
  // Regenerated in readout order, one pass behind the loads.
  always_ff @(posedge clk) begin
    if (stage_valid[2] & stage_first_slot[2])
      bin_frequency <= base;
    else if (stage_valid[2])
      bin_frequency <= bin_frequency + step;
  end

endmodule
