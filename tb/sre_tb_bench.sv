package sre_tb_bench;

  import sre_tb_model::*;

  // CLOCK GATE RULE
  // units_idle is set while no unit may run. sre_tb_gate_rule, bound into every clock gate cell by its own
  // bench, counts the unit gates and checks them in these cycles. +gate_rule makes a run require both.
  bit units_idle = 1'b0;
  int unit_gates = 0;
  longint idle_gate_checks = 0;

  class bench;

    // REGISTER MAP
    localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
    localparam logic [7:0] ADDRESS_STATUS = 8'h04;
    localparam logic [7:0] ADDRESS_F_START = 8'h08;
    localparam logic [7:0] ADDRESS_F_STEP = 8'h0C;
    localparam logic [7:0] ADDRESS_BINS = 8'h10;
    localparam logic [7:0] ADDRESS_RECORDS = 8'h14;
    localparam logic [7:0] ADDRESS_LAGS = 8'h18;
    localparam logic [7:0] ADDRESS_SHIFT = 8'h1C;
    localparam logic [7:0] ADDRESS_RESULT_FREQ = 8'h20;
    localparam logic [7:0] ADDRESS_ENGINES = 8'h3C;

    localparam logic [31:0] START = 32'h1;
    localparam logic [31:0] ABORT = 32'h2;
    localparam logic [31:0] BUSY = 32'h01;
    localparam logic [31:0] START_PENDING = 32'h02;
    localparam logic [31:0] ABORT_PENDING = 32'h04;
    localparam logic [31:0] CORE_RESET = 32'h08;
    localparam logic [31:0] DONE = 32'h10;
    localparam logic [31:0] ERROR = 32'h20;

    // front end and sink modes
    localparam int FEED_FULL = 0;
    localparam int FEED_GAPS = 1;
    localparam int SINK_ALWAYS = 0;
    localparam int SINK_RANDOM = 1;
    localparam int SINK_TOGGLE = 2;
    localparam int SINK_CREDIT = 3;

    // host under a register-port reset
    localparam int HOST_NORMAL = 0;
    localparam int HOST_HOLD = 1;
    localparam int HOST_ABANDON = 2;

    virtual sre_tb_if pins;
    real period_ns = 0.8888;
    real csr_period_ns = 4.0;
    string test_name = "workload";

    // CORE DOMAIN STATE
    longint core_cycle = 0;
    bit core_sync_first = 1'b0;
    bit core_sync_second = 1'b0;
    bit core_in_reset = 1'b1;
    bit core_checks = 1'b0;
    longint core_release_cycle = 0;

    logic [256:0] feed[$];
    int feed_mode = FEED_FULL;
    int feed_percent = 100;
    bit feed_presenting = 1'b0;
    longint beats_taken = 0;
    int capture_word = 0;
    int captures_done = 0;
    bit expect_ready_low = 1'b0;
    bit port_idle = 1'b1;
    int ready_rises = 0;
    longint ready_rise_cycle = 0;

    int sink_mode = SINK_ALWAYS;
    int sink_percent = 50;
    int sink_credits = 0;
    int sink_index = 0;
    logic [63:0] partial_message[$];
    logic [255:0] messages[$];
    longint message_cycles[$];
    logic [255:0] cut_messages[$];
    int cut_lengths[$];

    bit sampled_valid = 1'b0;
    bit sampled_first = 1'b0;
    bit sampled_ready = 1'b0;
    bit sampled_res_valid = 1'b0;
    bit sampled_res_ready = 1'b0;
    bit sampled_res_last = 1'b0;
    logic [63:0] sampled_res_data = '0;
    bit previous_in_reset = 1'b1;

    real drive_delay = 0.0;
    real probe_delay = 0.0;
    real probe_settle = 0.0;
    real sample_delay = 0.0;

    // CSR DOMAIN STATE
    longint csr_cycle = 0;
    bit csr_sync_first = 1'b0;
    bit csr_sync_second = 1'b0;
    bit csr_in_reset = 1'b1;
    bit csr_checks = 1'b0;
    int access_age = -1;
    bit access_previous = 1'b0;
    bit access_write = 1'b0;
    bit expected_ack = 1'b0;
    bit sampled_ack = 1'b0;
    logic [31:0] sampled_rdata = '0;
    longint request_core_cycle = 0;
    longint start_core_cycle = 0;
    int engines = 6;
    bit idle_until_start = 1'b0;        // no CONTROL write since the first reset
    bit gate_rule = 1'b0;

    function new(virtual sre_tb_if pins);
      this.pins = pins;
    endfunction

    // FAILURES
    int errors = 0;
    int checks = 0;

    task finish_run();
      if (gate_rule) begin
        check(unit_gates == engines + 3, $sformatf("%0d unit clock gates found for %0d engines", unit_gates, engines));
        check(idle_gate_checks > 0, "no unit clock gate was checked while the core was idle");
      end
      if (errors == 0) begin
        $display("%0d checks passed", checks);
        $display("BENCH PASS");
        $finish;
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
        $fatal(1, "testbench found %0d errors", errors);
      end
    endtask

    function void fail(string message);
      errors++;
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
      if (errors >= 10) begin
        $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
        $fatal(1, "testbench found %0d errors", errors);
      end
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    // CORE DOMAIN: COMMIT AT THE EDGE, DRIVE, SAMPLE
    function void core_edge();
      bit was_in_reset;

      was_in_reset = core_in_reset;
      core_sync_second = core_sync_first;
      core_sync_first = pins.rst_n;
      core_in_reset = !core_sync_second;

      // nothing counts before the resets have acted
      if (!core_checks)
        return;

      if (sampled_valid && sampled_ready) begin
        beats_taken++;
        if (feed.size() > 0)
          void'(feed.pop_front());
        feed_presenting = 1'b0;
        if (sampled_first)
          capture_word = 1;
        else if (capture_word > 0)
          capture_word++;
        if (capture_word == RECORD_BEATS) begin
          captures_done++;
          capture_word = 0;
          expect_ready_low = 1'b1;
        end
      end

      if (sampled_res_valid && sampled_res_ready) begin
        partial_message.push_back(sampled_res_data);
        sink_index = (sink_index + 1) % 4;
        if (sink_credits > 0)
          sink_credits--;
        if (partial_message.size() == 4) begin
          messages.push_back({partial_message[3], partial_message[2], partial_message[1], partial_message[0]});
          message_cycles.push_back(core_cycle);
          partial_message.delete();
        end
      end

      if (core_in_reset) begin
        if (partial_message.size() > 0) begin
          cut_messages.push_back({64'd0, partial_message.size() > 2 ? partial_message[2] : 64'd0,
                                  partial_message.size() > 1 ? partial_message[1] : 64'd0, partial_message[0]});
          cut_lengths.push_back(partial_message.size());
          partial_message.delete();
        end
        sink_index = 0;
        capture_word = 0;
      end
      if (was_in_reset && !core_in_reset)
        core_release_cycle = core_cycle;
    endfunction

    function logic [255:0] random_beat();
      return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    endfunction

    function void core_drive();
      units_idle = idle_until_start && !core_in_reset;
      if (!feed_presenting) begin
        if (feed.size() > 0 && (feed_mode == FEED_FULL || $urandom_range(99, 0) < feed_percent))
          feed_presenting = 1'b1;
      end
      if (feed_presenting) begin
        pins.s_valid = 1'b1;
        pins.s_data = feed[0][255:0];
        pins.s_first = feed[0][256];
      end else begin
        pins.s_valid = 1'b0;
        pins.s_data = random_beat();
        pins.s_first = 1'($urandom);
      end

      case (sink_mode)
        SINK_ALWAYS: pins.res_ready = 1'b1;
        SINK_RANDOM: pins.res_ready = $urandom_range(99, 0) < sink_percent;
        SINK_TOGGLE: pins.res_ready = ~pins.res_ready;
        default: pins.res_ready = sink_credits > 0;
      endcase
    endfunction

    function void core_sample();
      if (core_checks) begin
        checks++;
        if (core_in_reset) begin
          if (pins.s_ready)
            fail("s_ready is 1 while the core is in reset");
          if (pins.res_valid)
            fail("res_valid is 1 while the core is in reset");
        end else begin
          if (sampled_res_valid && !sampled_res_ready && !previous_in_reset)
            if (!pins.res_valid || pins.res_data != sampled_res_data || pins.res_last != sampled_res_last)
              fail($sformatf("result beat changed before it was taken (was %h, now valid %b data %h)",
                             sampled_res_data, pins.res_valid, pins.res_data));
          if (sampled_res_valid && sampled_res_ready && !previous_in_reset && sampled_res_data[63:62] != 2'd3)
            if (!pins.res_valid)
              fail("gap in the result message after a beat was taken");
          if (pins.res_valid && pins.res_data[63:62] != 2'(sink_index))
            fail($sformatf("result beat index %0d where beat %0d was due", pins.res_data[63:62], sink_index));
          if (pins.res_valid && pins.res_last != (pins.res_data[63:62] == 2'd3))
            fail("res_last does not match the beat index");
          if (expect_ready_low && pins.s_ready)
            fail("s_ready is still 1 in the cycle after word 255 was taken");
          if (port_idle && pins.s_ready)
            fail("s_ready is 1 while no capture should be open");
        end
      end
      expect_ready_low = 1'b0;
      if (pins.s_ready && !sampled_ready) begin
        ready_rises++;
        ready_rise_cycle = core_cycle;
      end
      previous_in_reset = core_in_reset;
      sampled_valid = pins.s_valid;
      sampled_first = pins.s_first;
      sampled_ready = pins.s_ready;
      sampled_res_valid = pins.res_valid;
      sampled_res_ready = pins.res_ready;
      sampled_res_last = pins.res_last;
      sampled_res_data = pins.res_data;
    endfunction

    // s_valid and res_ready flipped for a moment and put back before the edge
    task probe_handshakes();
      bit ready;
      bit valid;

      ready = pins.s_ready;
      valid = pins.res_valid;
      pins.s_valid = ~pins.s_valid;
      pins.res_ready = ~pins.res_ready;
      #(probe_settle);
      if (core_checks) begin
        checks++;
        if (pins.s_ready != ready)
          fail("s_ready follows s_valid within the cycle");
        if (pins.res_valid != valid)
          fail("res_valid follows res_ready within the cycle");
      end
      pins.s_valid = ~pins.s_valid;
      pins.res_ready = ~pins.res_ready;
    endtask

    task core_loop();
      drive_delay = period_ns * 0.25;
      probe_delay = period_ns * 0.4;
      probe_settle = period_ns * 0.05;
      sample_delay = period_ns * 0.75;
      forever begin
        @(posedge pins.clk);
        core_cycle++;
        core_edge();
        #(drive_delay);
        core_drive();
        pins.core_drive_strobe = ~pins.core_drive_strobe;
        #(probe_delay - drive_delay);
        probe_handshakes();
        #(sample_delay - probe_delay - probe_settle);
        core_sample();
        pins.core_sample_strobe = ~pins.core_sample_strobe;
      end
    endtask

    // CSR DOMAIN: ACCESS TIMING FOLLOWED FROM THE PINS
    function void csr_edge();
      bit normal_edge;

      normal_edge = !csr_in_reset;
      csr_sync_second = csr_sync_first;
      csr_sync_first = pins.csr_rst_n;
      csr_in_reset = !csr_sync_second;

      if (!normal_edge) begin
        access_age = -1;
        access_previous = 1'b0;
      end else begin
        if (access_age >= 0)
          access_age++;
        if (access_age > 3)
          access_age = -1;
        if (access_age < 0 && pins.csr_req && !access_previous) begin
          access_age = 0;
          access_write = pins.csr_we;
        end
        access_previous = pins.csr_req;
      end
      expected_ack = access_age == 2 && !csr_in_reset;
    endfunction

    function void csr_sample();
      if (csr_checks) begin
        checks++;
        if (pins.csr_ack != expected_ack)
          fail($sformatf("csr_ack is %b where the access timing gives %b", pins.csr_ack, expected_ack));
        if (!(expected_ack && !access_write) && pins.csr_rdata != 32'd0)
          fail($sformatf("csr_rdata is %h outside a read acknowledge", pins.csr_rdata));
      end
      sampled_ack = pins.csr_ack;
      sampled_rdata = pins.csr_rdata;
    endfunction

    task csr_loop();
      forever begin
        @(posedge pins.csr_clk);
        csr_cycle++;
        csr_edge();
        #(csr_period_ns * 0.25);
        pins.csr_drive_strobe = ~pins.csr_drive_strobe;
        #(csr_period_ns * 0.5);
        csr_sample();
        pins.csr_sample_strobe = ~pins.csr_sample_strobe;
      end
    endtask

    // WAITING
    task core_wait(int cycles);
      repeat (cycles) @(pins.core_drive_strobe);
    endtask

    task csr_wait(int cycles);
      repeat (cycles) @(pins.csr_drive_strobe);
    endtask

    // HOST ACCESSES
    task csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                    output logic [31:0] read_data, output bit acknowledged, input int mode = HOST_NORMAL);
      int waited;

      @(pins.csr_drive_strobe);
      pins.csr_req = 1'b1;
      pins.csr_we = write;
      pins.csr_addr = address;
      pins.csr_wdata = data;
      if (write && address == ADDRESS_CONTROL)
        idle_until_start = 1'b0;
      request_core_cycle = core_cycle;
      acknowledged = 1'b0;
      read_data = '0;
      waited = 0;
      forever begin
        @(pins.csr_sample_strobe);
        if (sampled_ack) begin
          acknowledged = 1'b1;
          read_data = sampled_rdata;
          break;
        end
        if (mode == HOST_ABANDON && csr_in_reset)
          break;
        waited++;
        if (waited > (mode == HOST_NORMAL ? 3 : 40)) begin
          fail($sformatf("no acknowledge for the access to %h", address));
          break;
        end
      end
      @(pins.csr_drive_strobe);
      pins.csr_req = 1'b0;
      pins.csr_we = 1'($urandom);
      pins.csr_addr = 8'($urandom);
      pins.csr_wdata = $urandom;
    endtask

    task csr_write(logic [7:0] address, logic [31:0] data);
      logic [31:0] ignored;
      bit acknowledged;

      csr_access(1'b1, address, data, ignored, acknowledged);
    endtask

    task csr_read(input logic [7:0] address, output logic [31:0] data);
      bit acknowledged;

      csr_access(1'b0, address, '0, data, acknowledged);
    endtask

    task expect_register(logic [7:0] address, logic [31:0] expected, string what);
      logic [31:0] value;

      csr_read(address, value);
      check(value == expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    task expect_status(logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] value;

      csr_read(ADDRESS_STATUS, value);
      check((value & mask) == (expected & mask),
            $sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, expected, mask));
    endtask

    // Flags that follow the core lag by a few csr_clk cycles and are polled.
    task settle_status(logic [31:0] expected, logic [31:0] mask, string what, int polls = 12);
      logic [31:0] value;

      for (int i = 0; i < polls; i++) begin
        csr_read(ADDRESS_STATUS, value);
        if ((value & mask) == (expected & mask))
          break;
      end
      check((value & mask) == (expected & mask),
            $sformatf("%s: STATUS settles at %h, expected %h under mask %h", what, value, expected, mask));
    endtask

    // RESETS
    task core_reset(int cycles);
      @(pins.core_drive_strobe);
      pins.rst_n = 1'b0;
      core_wait(cycles);
      pins.rst_n = 1'b1;
      core_wait(2);
    endtask

    task csr_reset(int cycles);
      @(pins.csr_drive_strobe);
      pins.csr_rst_n = 1'b0;
      csr_wait(cycles);
      pins.csr_rst_n = 1'b1;
      csr_wait(2);
    endtask

    // SEARCH JOBS
    function search_job random_job(string name, int records_log2, int max_bins);
      search_job job;
      int amplitude;
      logic [255:0] beat;
      int value;

      job = new();
      job.name = name;
      job.settings.f_start = int'($urandom & 32'hFFFFFF);
      job.settings.f_step = int'($urandom & 32'hFFFFFF);
      job.settings.bin_count = $urandom_range(max_bins, 1);
      job.settings.records = records_log2;
      job.settings.lags = int'($urandom & 32'hFFFF);
      case ($urandom_range(2, 0))
        0: begin
          amplitude = 128;
          job.settings.shift = ($urandom_range(9, 0) == 0) ? 15 : $urandom_range(10, 6);
        end
        1: begin
          amplitude = 40;
          job.settings.shift = $urandom_range(7, 3);
        end
        default: begin
          amplitude = 12;
          job.settings.shift = $urandom_range(4, 0);
        end
      endcase
      for (int k = 0; k < record_count(job.settings) * RECORD_BEATS; k++) begin
        for (int i = 0; i < 32; i++) begin
          value = (amplitude == 128) ? int'($urandom_range(255, 0)) : int'($urandom_range(2 * amplitude, 0)) - amplitude;
          beat[8 * i +: 8] = 8'(value);
        end
        job.beats.push_back(beat);
      end
      search(job, engines);
      return job;
    endfunction

    // QPSK symbols and noise, cyclic feature inside the coarse grid
    function search_job symbol_job(string name, int records_log2, int max_bins);
      search_job job;
      int period;
      int amplitude;
      int noise;
      int feature;
      int offset;
      int symbol[4];
      int value;
      logic [255:0] beat;

      job = new();
      job.name = name;
      period = $urandom_range(12, 3);
      amplitude = $urandom_range(60, 20);
      noise = amplitude / 2;
      feature = (1 << 24) / period;
      job.settings.f_step = $urandom_range(1 << 17, 1 << 12);
      job.settings.bin_count = $urandom_range(max_bins, 1);
      job.settings.f_start = (feature - $urandom_range(job.settings.bin_count - 1, 0) * job.settings.f_step
                              + $urandom_range(job.settings.f_step, 0) - job.settings.f_step / 2) & 24'hFFFFFF;
      job.settings.records = records_log2;
      job.settings.lags = 0;
      for (int l = 0; l < 4; l++)
        job.settings.lags |= $urandom_range(period - 1, 0) << (4 * l);
      job.settings.shift = (amplitude > 40) ? $urandom_range(8, 6) : $urandom_range(6, 4);
      for (int r = 0; r < record_count(job.settings); r++) begin
        offset = $urandom_range(period - 1, 0);
        for (int k = 0; k < RECORD_BEATS; k++) begin
          for (int i = 0; i < 8; i++) begin
            if ((8 * k + i + offset) % period == 0 || k + i == 0)
              for (int part = 0; part < 4; part++)
                symbol[part] = $urandom_range(1, 0) ? amplitude : -amplitude;
            for (int part = 0; part < 4; part++) begin
              value = symbol[part] + int'($urandom_range(2 * noise, 0)) - noise;
              beat[16 * i + 128 * (part / 2) + 8 * (part % 2) +: 8] = 8'(value);
            end
          end
          job.beats.push_back(beat);
        end
      end
      search(job, engines);
      return job;
    endfunction

    logic [255:0] case_beats[MAX_RECORDS * RECORD_BEATS];

    function search_job case_job(string name);
      search_job job;
      logic [31:0] setting_words[8];
      logic [63:0] result_words[4];
      string folder;
      int records;

      folder = {"tests/cases/", name, "/"};
      for (int i = 0; i < 8; i++)
        setting_words[i] = 32'hFFFFFFFF;
      $readmemh({folder, "config.hex"}, setting_words);
      job = new();
      job.name = name;
      job.settings.f_start = int'(setting_words[0]);
      job.settings.f_step = int'(setting_words[1]);
      job.settings.bin_count = int'(setting_words[2]);
      job.settings.records = int'(setting_words[3]);
      job.settings.lags = int'(setting_words[4]);
      job.settings.shift = int'(setting_words[5]);
      records = int'(setting_words[7]);
      check(setting_words[6] == 32'(engines),
            $sformatf("case %s is for %0d engines, the design has %0d", name, setting_words[6], engines));
      check(setting_words[3] < 4 && records == record_count(job.settings) && records <= MAX_RECORDS,
            $sformatf("case %s holds %0d records for RECORDS = %0d", name, records, setting_words[3]));
      if (errors > 0)
        return job;

      for (int i = 0; i < records * RECORD_BEATS; i++)
        case_beats[i] = 'x;
      $readmemh({folder, "records.hex"}, case_beats, 0, records * RECORD_BEATS - 1);
      for (int i = 0; i < records * RECORD_BEATS; i++)
        job.beats.push_back(case_beats[i]);
      for (int i = 0; i < 4; i++)
        result_words[i] = 64'hFFFFFFFFFFFFFFFF;
      $readmemh({folder, "result.hex"}, result_words);

      search(job, engines);
      for (int i = 0; i < 4; i++)
        check(job.expected[i] == result_words[i],
              $sformatf("case %s: the bench model gives beat %0d as %h, result.hex has %h",
                        name, i, job.expected[i], result_words[i]));
      for (int i = 0; i < 4; i++)
        job.expected[i] = result_words[i];
      return job;
    endfunction

    function string describe(search_job job);
      return $sformatf("%s (F_START %h, F_STEP %h, B %0d, R %0d, LAGS %h, S %0d)", job.name, job.settings.f_start,
                       job.settings.f_step, job.settings.bin_count, 1 << job.settings.records, job.settings.lags, job.settings.shift);
    endfunction

    task program_job(search_job job);
      csr_write(ADDRESS_F_START, 32'(job.settings.f_start));
      csr_write(ADDRESS_F_STEP, 32'(job.settings.f_step));
      csr_write(ADDRESS_BINS, 32'(job.settings.bin_count));
      csr_write(ADDRESS_RECORDS, 32'(job.settings.records));
      csr_write(ADDRESS_LAGS, 32'(job.settings.lags));
      csr_write(ADDRESS_SHIFT, 32'(job.settings.shift));
    endtask

    // records, each behind optional junk beats
    function void feed_job(search_job job, int junk = 0);
      int junk_beats;

      for (int r = 0; r < record_count(job.settings); r++) begin
        if (junk > 0) begin
          junk_beats = $urandom_range(junk, 1);
          for (int k = 0; k < junk_beats; k++)
            feed.push_back({1'($urandom), random_beat()});
        end
        for (int k = 0; k < RECORD_BEATS; k++)
          feed.push_back({k == 0, job.beats[r * RECORD_BEATS + k]});
      end
    endfunction

    function void feed_flush();
      feed.delete();
      feed_presenting = 1'b0;
    endfunction

    task start_search();
      port_idle = 1'b0;
      csr_write(ADDRESS_CONTROL, START);
      start_core_cycle = request_core_cycle;
    endtask

    // no capture until the next start
    function void capture_closed();
      port_idle = 1'b1;
      capture_word = 0;
    endfunction

    function int job_timeout(search_job job);
      return pass_count(job.settings, engines) * 2400 + record_count(job.settings) * 900 + 4000;
    endfunction

    // next whole message against the job
    task expect_message(search_job job, output longint last_cycle, input int queued_after = 0);
      longint limit;
      logic [255:0] message;

      limit = core_cycle + job_timeout(job);
      last_cycle = 0;
      while (messages.size() == 0 && core_cycle < limit)
        @(pins.core_sample_strobe);
      if (messages.size() == 0) begin
        fail($sformatf("no result message for %s within %0d cycles", describe(job), job_timeout(job)));
        return;
      end
      message = messages.pop_front();
      last_cycle = message_cycles.pop_front();
      for (int i = 0; i < 4; i++)
        check(message[64 * i +: 64] == job.expected[i],
              $sformatf("%s: result beat %0d is %h, expected %h", describe(job), i, message[64 * i +: 64],
                        job.expected[i]));
      check(feed.size() == queued_after, $sformatf("%s: %0d sample beats were never taken", job.name, feed.size() - queued_after));
      port_idle = 1'b1;
      $display("%s: result matches after %0d cycles", describe(job), last_cycle - start_core_cycle);
    endtask

    task run_job(search_job job);
      longint last_cycle;

      program_job(job);
      feed_job(job);
      start_search();
      expect_message(job, last_cycle);
    endtask

    task expect_no_message(int cycles, string what);
      core_wait(cycles);
      check(messages.size() == 0, $sformatf("%s: an unexpected result message arrived", what));
      messages.delete();
      message_cycles.delete();
    endtask

    task wait_presented(int index, string what);
      longint limit;

      limit = core_cycle + 40000;
      while (!(sampled_res_valid && sampled_res_data[63:62] == 2'(index) && !sampled_res_ready) && core_cycle < limit)
        @(pins.core_sample_strobe);
      check(core_cycle < limit, $sformatf("%s: beat %0d was never presented", what, index));
    endtask

    task wait_beats_taken(longint count, string what);
      longint limit;

      limit = core_cycle + 20000;
      while (beats_taken < count && core_cycle < limit)
        @(pins.core_sample_strobe);
      check(beats_taken >= count, $sformatf("%s: the capture stalled", what));
    endtask

    task wait_captures(int count, string what);
      longint limit;

      limit = core_cycle + 20000;
      while (captures_done < count && core_cycle < limit)
        @(pins.core_sample_strobe);
      check(captures_done >= count, $sformatf("%s: the capture never completed", what));
    endtask

    function logic [31:0] expected_result_register(search_job job, int index);
      case (index)
        0: return {8'd0, job.expected[0][23:0]};
        1: return {16'd0, job.expected[0][39:24]};
        2: return {1'b0, job.expected[1][30:0]};
        3: return {3'd0, job.expected[2][28:0]};
        4: return {3'd0, job.expected[2][60:32]};
        5: return {3'd0, job.expected[3][28:0]};
        default: return {3'd0, job.expected[3][60:32]};
      endcase
    endfunction

    // register copy of a result, DONE cleared
    task expect_result_registers(search_job job, logic [31:0] keep = 32'd0);
      settle_status(DONE | keep, ~32'd0, {job.name, " done"}, 24);
      for (int i = 0; i < 7; i++)
        expect_register(ADDRESS_RESULT_FREQ + 8'(4 * i), expected_result_register(job, i), {job.name, " result register"});
      csr_write(ADDRESS_STATUS, DONE);
      expect_status(keep, ~32'd0, {job.name, " DONE cleared"});
    endtask

    // CASES
    task test_workload();
      search_job job;
      longint last_cycle;
      longint search_cycles;
      int passes;

      job = case_job("workload");
      if (errors > 0)
        return;
      program_job(job);
      feed_job(job);
      start_search();
      wait_captures(1, job.name);
      csr_wait(8);
      expect_status(BUSY, ~32'd0, "workload running");
      expect_message(job, last_cycle);
      search_cycles = last_cycle - start_core_cycle;
      passes = pass_count(job.settings, engines);
      $display("FIGURE search_cycles %0d", search_cycles);
      $display("FIGURE search_passes %0d", passes);
      $display("%0d cycles per pass", search_cycles / passes);
      expect_result_registers(job);
    endtask

    task test_average();
      search_job job;

      job = case_job("average");
      if (errors > 0)
        return;
      run_job(job);
      expect_result_registers(job);

      job = case_job("partial");
      if (errors > 0)
        return;
      feed_mode = FEED_GAPS;
      feed_percent = 80;
      run_job(job);
      expect_result_registers(job);
    endtask

    task test_stalls();
      search_job job;

      feed_mode = FEED_GAPS;
      feed_percent = 60;
      sink_mode = SINK_RANDOM;
      sink_percent = 50;
      job = random_job("gaps and random ready, R = 2", 1, engines);
      run_job(job);

      sink_mode = SINK_TOGGLE;
      job = random_job("gaps and ready toggling", 0, engines);
      run_job(job);

      feed_percent = 30;
      sink_mode = SINK_RANDOM;
      sink_percent = 15;
      job = case_job("shift0");
      if (errors > 0)
        return;
      run_job(job);
    endtask

    task test_core_reset();
      search_job job;
      search_job next;
      longint taken;
      int rises;

      // reset in a capture, register port answering
      job = random_job("reset in capture", 0, engines);
      program_job(job);
      feed_job(job);
      taken = beats_taken;
      start_search();
      wait_beats_taken(taken + 90, job.name);
      fork
        core_reset(60);
        begin
          csr_wait(8);
          expect_status(CORE_RESET, ~32'd0, "core in reset");
          csr_write(ADDRESS_SHIFT, 32'd5);
          expect_register(ADDRESS_SHIFT, 32'd5, "write while the core is in reset");
        end
      join
      feed_flush();
      capture_closed();
      expect_no_message(400, "reset in capture");
      settle_status(32'd0, ~32'd0, "after a core reset");

      // reset in a pass
      job = random_job("reset in pass", 0, engines);
      program_job(job);
      feed_job(job);
      rises = captures_done;
      start_search();
      wait_captures(rises + 1, job.name);
      core_wait(700);
      core_reset($urandom_range(6, 3));
      feed_flush();
      capture_closed();
      expect_no_message(400, "reset in pass");

      // reset in each message beat, with a start held
      job = random_job("message cut at beat 0", 0, engines);
      program_job(job);
      feed_job(job);
      sink_mode = SINK_CREDIT;
      sink_credits = 0;
      start_search();
      for (int beat = 0; beat < 4; beat++) begin
        wait_presented(beat, job.name);
        port_idle = 1'b1;
        next = random_job($sformatf("message cut at beat %0d", beat + 1), 0, engines);
        if (beat == 3)
          next.name = "start served after a core reset";
        program_job(next);
        feed_job(next);
        csr_write(ADDRESS_CONTROL, START);
        expect_status(BUSY | START_PENDING, ~DONE, "start held behind an unsent result");
        core_wait($urandom_range(20, 0));
        rises = ready_rises;
        pins.rst_n = 1'b0;
        core_wait(2);
        port_idle = 1'b0;
        core_wait($urandom_range(8, 1));
        pins.rst_n = 1'b1;
        core_wait(2);
        check(cut_messages.size() == (beat > 0),
              $sformatf("%s: the reset left %0d cut messages", job.name, cut_messages.size()));
        if (cut_messages.size() > 0) begin
          check(cut_lengths[0] == beat, $sformatf("%s: %0d beats taken before the reset", job.name, cut_lengths[0]));
          for (int i = 0; i < beat && i < cut_lengths[0]; i++)
            check(cut_messages[0][64 * i +: 64] == job.expected[i], $sformatf("%s: beat %0d before the reset", job.name, i));
          cut_messages.delete();
          cut_lengths.delete();
        end
        check(messages.size() == 0, "a message completed across a core reset");
        for (int i = 0; i < 40 && ready_rises == rises; i++)
          @(pins.core_sample_strobe);
        check(ready_rises > rises, $sformatf("%s: the pending start did not open a capture after the reset", next.name));
        $display("%s: capture open %0d cycles after the reset", next.name, ready_rise_cycle - core_release_cycle);
        sink_credits = beat + 1;
        job = next;
      end
      sink_mode = SINK_ALWAYS;
      start_core_cycle = core_cycle;
      begin
        longint last_cycle;
        expect_message(job, last_cycle);
      end
      expect_result_registers(job);

      // start right after a core reset
      job = random_job("start right after a core reset", 0, engines);
      program_job(job);
      feed_job(job);
      core_reset(4);
      start_search();
      begin
        longint last_cycle;
        expect_message(job, last_cycle);
      end
    endtask

    task test_csr_reset();
      search_job job;
      logic [31:0] value;
      logic [31:0] read_data;
      logic [31:0] values[6];
      bit acknowledged;
      int runs;

      // registers across each domain's reset
      job = random_job("result held through a core reset", 0, engines);
      run_job(job);
      values[0] = 32'h00A5C3F1;
      values[1] = 32'h00F00F;
      values[2] = 32'd77;
      values[3] = 32'd3;
      values[4] = 32'h9E2B;
      values[5] = 32'd13;
      csr_write(ADDRESS_BINS, 32'd0);
      csr_write(ADDRESS_CONTROL, START);
      for (int i = 0; i < 6; i++)
        csr_write(ADDRESS_F_START + 8'(4 * i), values[i]);
      core_reset(50);
      for (int i = 0; i < 6; i++)
        expect_register(ADDRESS_F_START + 8'(4 * i), values[i], "after a core reset alone");
      for (int i = 0; i < 7; i++)
        expect_register(ADDRESS_RESULT_FREQ + 8'(4 * i), expected_result_register(job, i),
                        "result register after a core reset alone");
      settle_status(DONE | ERROR, ~32'd0, "DONE and ERROR kept through a core reset");

      @(pins.csr_drive_strobe);
      pins.csr_rst_n = 1'b0;
      csr_wait(4);
      pins.csr_rst_n = 1'b1;
      csr_wait(1);
      // The first access is sampled at the first edge after the reset ends.
      expect_status(32'd0, ~32'd0, "first access after a register-port reset");
      expect_register(ADDRESS_F_START, 32'h0, "after a register-port reset");
      expect_register(ADDRESS_F_STEP, 32'h800, "after a register-port reset");
      expect_register(ADDRESS_BINS, 32'd144, "after a register-port reset");
      expect_register(ADDRESS_RECORDS, 32'd0, "after a register-port reset");
      expect_register(ADDRESS_LAGS, 32'h4321, "after a register-port reset");
      expect_register(ADDRESS_SHIFT, 32'd8, "after a register-port reset");
      for (int i = 0; i < 7; i++)
        expect_register(ADDRESS_RESULT_FREQ + 8'(4 * i), 32'd0, "result register after a register-port reset");

      // reset around a write, host still requesting
      for (int offset = 0; offset < 4; offset++) begin
        value = $urandom & 32'hFFFF;
        fork
          csr_access(1'b1, ADDRESS_LAGS, value, read_data, acknowledged, HOST_HOLD);
          begin
            @(pins.csr_drive_strobe);
            csr_wait(offset);
            pins.csr_rst_n = 1'b0;
            csr_wait(3);
            pins.csr_rst_n = 1'b1;
          end
        join
        csr_wait(3);
        expect_register(ADDRESS_LAGS, offset < 2 ? value : 32'h4321,
                        $sformatf("write with a register-port reset %0d cycles after its request", offset));
      end

      // search through a register-port reset
      job = random_job("register-port reset in a pass", 0, engines);
      program_job(job);
      feed_job(job);
      start_search();
      wait_captures(captures_done + 1, job.name);
      core_wait(500);
      csr_reset(4);
      begin
        longint last_cycle;
        expect_message(job, last_cycle);
      end
      expect_result_registers(job);

      // result arriving during a register-port reset
      job = random_job("register-port reset over the result", 0, engines);
      program_job(job);
      feed_job(job);
      sink_mode = SINK_CREDIT;
      sink_credits = 0;
      start_search();
      wait_captures(captures_done + 1, job.name);
      core_wait(2500);
      @(pins.csr_drive_strobe);
      pins.csr_rst_n = 1'b0;
      wait_presented(0, job.name);
      core_wait(60);
      pins.csr_rst_n = 1'b1;
      csr_wait(3);
      expect_result_registers(job, BUSY);
      sink_mode = SINK_ALWAYS;
      begin
        longint last_cycle;
        expect_message(job, last_cycle);
      end

      // reset in each cycle around a start
      runs = 0;
      for (int offset = 0; offset < 8; offset++) begin
        job = random_job($sformatf("start with a register-port reset %0d cycles after it", offset), 0, engines);
        program_job(job);
        feed_job(job);
        begin
          int rises;
          rises = ready_rises;
          port_idle = 1'b0;
          fork
            csr_access(1'b1, ADDRESS_CONTROL, START, read_data, acknowledged, HOST_ABANDON);
            begin
              @(pins.csr_drive_strobe);
              csr_wait(offset);
              pins.csr_rst_n = 1'b0;
              csr_wait(4);
              pins.csr_rst_n = 1'b1;
            end
          join
          start_core_cycle = request_core_cycle;
          csr_wait(3);
          core_wait(150);
          if (ready_rises > rises) begin
            longint last_cycle;
            runs++;
            expect_message(job, last_cycle);
          end else begin
            $display("%s: no search", job.name);
            feed_flush();
            port_idle = 1'b1;
            expect_no_message(200, job.name);
          end
          settle_status(32'd0, BUSY | START_PENDING | ABORT_PENDING, job.name);
        end
      end
      $display("%0d of 8 starts ran", runs);
    endtask

    task test_access();
      search_job job;
      search_job next;
      search_job job3;
      logic [31:0] values[6];
      int captured;

      // accesses with a start held behind a result
      job = random_job("search with a held result", 0, engines);
      next = random_job("start held behind a result", 0, engines);
      program_job(job);
      feed_job(job);
      sink_mode = SINK_CREDIT;
      sink_credits = 0;
      captured = captures_done;
      start_search();
      program_job(next);
      feed_job(next);
      csr_write(ADDRESS_CONTROL, START);
      expect_status(BUSY | START_PENDING, ~32'd0, "start pending during a search");
      csr_write(ADDRESS_CONTROL, START);
      expect_status(BUSY | START_PENDING | ERROR, ~32'd0, "second start refused");
      csr_write(ADDRESS_STATUS, ERROR);
      for (int i = 0; i < 6; i++) begin
        values[i] = $urandom;
        csr_write(ADDRESS_F_START + 8'(4 * i), values[i]);
      end
      expect_register(ADDRESS_F_START, values[0] & 32'hFFFFFF, "write during a search");
      expect_register(ADDRESS_F_STEP, values[1] & 32'hFFFFFF, "write during a search");
      expect_register(ADDRESS_BINS, values[2] & 32'hFF, "write during a search");
      expect_register(ADDRESS_RECORDS, values[3] & 32'h3, "write during a search");
      expect_register(ADDRESS_LAGS, values[4] & 32'hFFFF, "write during a search");
      expect_register(ADDRESS_SHIFT, values[5] & 32'hF, "write during a search");
      wait_captures(captured + 1, job.name);
      port_idle = 1'b1;
      wait_presented(0, job.name);
      for (int i = 0; i < 40; i++)
        expect_status(BUSY | START_PENDING, ~DONE, "while pins.res_ready is low");
      sink_mode = SINK_ALWAYS;
      begin
        longint last_cycle;
        int rises;
        rises = ready_rises;
        expect_message(job, last_cycle, record_count(next.settings) * RECORD_BEATS);
        port_idle = 1'b0;
        check(ready_rises == rises, "the held start opened a capture before the last beat was taken");
        start_core_cycle = core_cycle;
        expect_message(next, last_cycle);
      end

      // accesses while the core is in reset
      fork
        core_reset(300);
        begin
          csr_wait(6);
          for (int i = 0; i < 6; i++)
            csr_write(ADDRESS_F_START + 8'(4 * i), values[i] ^ 32'h5A5A5A5A);
          expect_register(ADDRESS_LAGS, (values[4] ^ 32'h5A5A5A5A) & 32'hFFFF, "write while the core is in reset");
          expect_status(CORE_RESET, ~DONE, "core in reset");
        end
      join
      settle_status(32'd0, ~DONE, "after the core reset");

      job3 = case_job("offset");
      if (errors > 0)
        return;
      run_job(job3);
      expect_result_registers(job3);
    endtask

    task test_abort();
      search_job job;
      search_job next;
      longint taken;
      int rises;

      // idle
      csr_write(ADDRESS_CONTROL, ABORT);
      settle_status(32'd0, ~32'd0, "abort while idle");
      expect_no_message(200, "abort while idle");

      // each message beat, with a start held
      job = random_job("abort in each message beat", 0, engines);
      next = random_job("start dropped by an abort", 0, engines);
      program_job(job);
      feed_job(job);
      sink_mode = SINK_CREDIT;
      sink_credits = 0;
      start_search();
      wait_presented(0, job.name);
      port_idle = 1'b1;
      program_job(next);
      csr_write(ADDRESS_CONTROL, START);
      expect_status(BUSY | START_PENDING, ~DONE, "start held behind the message");
      for (int beat = 0; beat < 4; beat++) begin
        wait_presented(beat, job.name);
        csr_write(ADDRESS_CONTROL, ABORT);
        core_wait(30);
        check(sampled_res_valid && sampled_res_data[63:62] == 2'(beat), $sformatf("abort at beat %0d stopped the message", beat));
        if (beat == 0)
          settle_status(BUSY, ~DONE, "pending start dropped by an abort");
        sink_credits = 1;
      end
      sink_mode = SINK_ALWAYS;
      begin
        longint last_cycle;
        expect_message(job, last_cycle);
      end
      expect_no_message(300, "after an abort with a start pending");
      settle_status(32'd0, ~DONE, "after the message");

      // capture, leftover beats kept queued
      job = random_job("abort in capture", 0, engines);
      program_job(job);
      feed_job(job);
      taken = beats_taken;
      start_search();
      wait_beats_taken(taken + 100, job.name);
      csr_write(ADDRESS_CONTROL, ABORT);
      core_wait(12);
      capture_closed();
      expect_no_message(300, "abort in capture");
      settle_status(32'd0, ~DONE, "after an abort in capture");
      job = random_job("whole record after an aborted capture", 0, engines);
      program_job(job);
      feed_job(job);
      start_search();
      begin
        longint last_cycle;
        expect_message(job, last_cycle);
      end

      // pass
      job = random_job("abort in a pass", 0, engines);
      program_job(job);
      feed_job(job);
      rises = captures_done;
      start_search();
      wait_captures(rises + 1, job.name);
      core_wait(900);
      csr_write(ADDRESS_CONTROL, ABORT);
      core_wait(12);
      capture_closed();
      expect_no_message(300, "abort in a pass");
      settle_status(32'd0, ~DONE, "after an abort in a pass");

      // refused starts
      csr_write(ADDRESS_STATUS, DONE | ERROR);
      for (int i = 0; i < 3; i++) begin
        int bin_count;
        bin_count = (i == 0) ? 0 : (i == 1) ? 145 : 255;
        csr_write(ADDRESS_BINS, 32'(bin_count));
        csr_write(ADDRESS_CONTROL, START);
        expect_status(ERROR, ~32'd0, $sformatf("start with B = %0d", bin_count));
        csr_write(ADDRESS_STATUS, ERROR);
      end
      csr_write(ADDRESS_BINS, 32'd1);
      csr_write(ADDRESS_CONTROL, START | ABORT);
      settle_status(ERROR, ~32'd0, "start and abort in one write");
      csr_write(ADDRESS_STATUS, ERROR);

      // start in the access right after an abort, core running
      // The abort acknowledge must rise and fall through a two-flop synchronizer before the handshake is
      // idle, which takes until the sixth register-port edge after the abort write. The next write takes
      // effect at the fifth.
      for (int gap = 0; gap < 4; gap++) begin
        csr_wait(gap);
        csr_write(ADDRESS_CONTROL, ABORT);
        csr_write(ADDRESS_CONTROL, START);
        settle_status(ERROR, ~32'd0, $sformatf("start right after an abort, %0d cycles in", gap));
        csr_write(ADDRESS_STATUS, ERROR);
      end
      expect_no_message(300, "refused starts");

      // start then abort, both while the core is in reset
      job = random_job("start and abort in reset", 0, engines);
      program_job(job);
      @(pins.core_drive_strobe);
      pins.rst_n = 1'b0;
      csr_wait(4);
      csr_write(ADDRESS_CONTROL, START);
      csr_write(ADDRESS_CONTROL, ABORT);
      expect_status(CORE_RESET | START_PENDING | ABORT_PENDING, ~32'd0, "start and abort pending in reset");
      @(pins.core_drive_strobe);
      pins.rst_n = 1'b1;
      expect_no_message(400, "start then abort in reset");
      settle_status(32'd0, ~32'd0, "start then abort in reset");

      // abort then start while the core is in reset
      @(pins.core_drive_strobe);
      pins.rst_n = 1'b0;
      csr_wait(4);
      csr_write(ADDRESS_CONTROL, ABORT);
      csr_write(ADDRESS_CONTROL, START);
      expect_status(CORE_RESET | ABORT_PENDING | ERROR, ~32'd0, "start refused behind a pending abort");
      @(pins.core_drive_strobe);
      pins.rst_n = 1'b1;
      expect_no_message(400, "abort then start in reset");
      settle_status(ERROR, ~32'd0, "abort then start in reset");
      csr_write(ADDRESS_STATUS, ERROR);

      // two starts in reset, the first runs
      job = random_job("start pending through a core reset", 0, engines);
      program_job(job);
      feed_job(job);
      @(pins.core_drive_strobe);
      pins.rst_n = 1'b0;
      csr_wait(4);
      port_idle = 1'b0;
      csr_write(ADDRESS_CONTROL, START);
      csr_write(ADDRESS_CONTROL, START);
      expect_status(CORE_RESET | START_PENDING | ERROR, ~32'd0, "second start in reset");
      @(pins.core_drive_strobe);
      pins.rst_n = 1'b1;
      start_core_cycle = core_cycle;
      begin
        longint last_cycle;
        expect_message(job, last_cycle);
      end
    endtask

    task test_registers();
      search_job job;
      logic [7:0] address;
      logic [31:0] reset_values[16];
      logic [31:0] masks[16];
      logic [31:0] values[16];

      for (int i = 0; i < 16; i++) begin
        reset_values[i] = 32'd0;
        masks[i] = 32'd0;
      end
      reset_values[3] = 32'h800;
      reset_values[4] = 32'd144;
      reset_values[6] = 32'h4321;
      reset_values[7] = 32'd8;
      reset_values[15] = 32'(engines);
      masks[2] = 32'hFFFFFF;
      masks[3] = 32'hFFFFFF;
      masks[4] = 32'hFF;
      masks[5] = 32'h3;
      masks[6] = 32'hFFFF;
      masks[7] = 32'hF;

      // every address at reset
      for (int a = 0; a < 256; a++) begin
        address = 8'(a);
        expect_register(address, (a % 4 == 0 && a < 64) ? reset_values[a / 4] : 32'd0, "reset value");
      end

      // every bit of every read/write register
      for (int p = 0; p < 4; p++) begin
        logic [31:0] pattern;
        pattern = (p == 0) ? 32'hFFFFFFFF : (p == 1) ? 32'h0 : (p == 2) ? 32'hAAAAAAAA : 32'h55555555;
        for (int r = 2; r < 8; r++)
          csr_write(8'(4 * r), pattern ^ 32'(r));
        for (int r = 2; r < 8; r++)
          expect_register(8'(4 * r), (pattern ^ 32'(r)) & masks[r], "read back");
      end

      // writes to every other address change nothing
      for (int r = 2; r < 8; r++) begin
        values[r] = $urandom & masks[r];
        csr_write(8'(4 * r), values[r]);
      end
      for (int a = 1; a < 256; a++) begin
        if (a == 4 || (a % 4 == 0 && a >= 8 && a < 32))
          continue;
        csr_write(8'(a), 32'hFFFFFFFF);
      end
      for (int r = 2; r < 8; r++)
        expect_register(8'(4 * r), values[r], "after writes elsewhere");
      for (int r = 8; r < 16; r++)
        expect_register(8'(4 * r), reset_values[r], "read-only register after a write");
      expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL");
      expect_status(32'd0, ~32'd0, "no search after writes elsewhere");

      // write-one-to-clear bits
      csr_write(ADDRESS_BINS, 32'd0);
      csr_write(ADDRESS_CONTROL, START);
      expect_status(ERROR, ~32'd0, "refused start");
      csr_write(ADDRESS_STATUS, 32'h0);
      expect_status(ERROR, ~32'd0, "ERROR after a write of 0");
      csr_write(ADDRESS_STATUS, ~ERROR);
      expect_status(ERROR, ~32'd0, "ERROR after writing the other bits");
      csr_write(ADDRESS_STATUS, ERROR);
      expect_status(32'd0, ~32'd0, "ERROR cleared");

      job = case_job("tie");
      if (errors > 0)
        return;
      run_job(job);
      settle_status(DONE, ~32'd0, "tie done", 24);
      csr_write(ADDRESS_BINS, 32'd0);
      csr_write(ADDRESS_CONTROL, START);
      csr_write(ADDRESS_STATUS, ~DONE);
      expect_status(DONE, ~32'd0, "DONE after writing the other bits");
      expect_result_registers(job);
    endtask

    task test_random();
      search_job job;

      job = symbol_job("symbols, three coarse passes", 0, 3 * engines);
      run_job(job);
      job = symbol_job("symbols, R = 4", 2, engines);
      run_job(job);
      feed_mode = FEED_GAPS;
      feed_percent = 70;
      sink_mode = SINK_RANDOM;
      job = random_job("noise with a zero lag", 0, 2 * engines);
      job.settings.lags &= 32'hFFF0;
      search(job, engines);
      run_job(job);
      job = symbol_job("symbols, R = 2", 1, 2 * engines);
      run_job(job);
      expect_result_registers(job);
    endtask

    task test_first();
      search_job job;
      longint last_cycle;

      job = random_job("records behind discarded and restarted beats, R = 2", 1, engines);
      program_job(job);
      for (int k = 0; k < 120; k++)
        feed.push_back({k == 20, random_beat()});
      feed_job(job, 60);
      start_search();
      expect_message(job, last_cycle);

      job = case_job("shift15");
      if (errors > 0)
        return;
      program_job(job);
      for (int k = 0; k < 200; k++)
        feed.push_back({k == 0 || k == 150, random_beat()});
      feed_job(job);
      feed_mode = FEED_GAPS;
      feed_percent = 50;
      start_search();
      expect_message(job, last_cycle);
    endtask

    // WATCHDOG
    task watchdog();
      while (core_cycle < 400000)
        #(1000.0 * period_ns);
      $display("BENCH FAIL: watchdog after %0d core cycles in test %s", core_cycle, test_name);
      $fatal(1, "watchdog");
    endtask

    // MAIN
    task run();
      logic [31:0] value;
      int seed;

      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("test=%s", test_name));
      gate_rule = $test$plusargs("gate_rule");
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
      $display("test %s, clk period %0.4f ns", test_name, period_ns);
      fork
        core_loop();
        csr_loop();
        watchdog();
      join_none

      // Both resets are asserted from time 0, and nothing is judged before they have acted.
      core_wait(12);
      csr_wait(4);
      pins.csr_rst_n = 1'b1;
      csr_checks = 1'b1;
      csr_wait(2);
      idle_until_start = 1'b1;
      pins.rst_n = 1'b1;
      core_checks = 1'b1;
      core_wait(4);

      csr_read(ADDRESS_ENGINES, value);
      engines = int'(value);
      check(engines >= 4 && engines <= 8, $sformatf("ENGINES reads %0d", engines));
      if (errors > 0)
        finish_run();
      settle_status(32'd0, ~32'd0, "after the resets");

      case (test_name)
        "workload": test_workload();
        "average": test_average();
        "stalls": test_stalls();
        "core_reset": test_core_reset();
        "csr_reset": test_csr_reset();
        "access": test_access();
        "abort": test_abort();
        "registers": test_registers();
        "first": test_first();
        "random": test_random();
        default: fail({"unknown test ", test_name});
      endcase

      core_wait(50);
      check(messages.size() == 0, $sformatf("%0d result messages left unchecked", messages.size()));
      finish_run();
    endtask

  endclass

endpackage
