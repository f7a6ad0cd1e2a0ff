// Funchal-SDE top-level testbench

`timescale 1ns/1ps

module funchal_tb;

  localparam int STIMULUS_WORDS = 262144;
  localparam int EXPECTED_WORDS = 262144;
  localparam int REGISTER_CHECKS = 4096;
  localparam int RESET_CYCLES = 20;
  localparam int POWER_UP_CYCLES = 8;
  localparam int RESET_GRACE_CYCLES = 12;
  localparam int DRAIN_CYCLES = 20000;
  localparam int QUIET_CYCLES = 2000;
  localparam int RESTORE_WAIT_CYCLES = 620;
  parameter int BIST_CYCLES = 20000;
  localparam real BIST_DONE_CYCLES = 5387.0;
  localparam int EVENT_CYCLES = 40000;
  localparam int ABORT_BITS = 13;

  localparam real PIXEL_PERIOD = 10.0;
  localparam real PIXEL_PHASE = 3.301;
  localparam real PIXEL_DRIVE = 1.0;

  // Clock edge to dec_valid settled at the pins: the slowest clock to output of the slow timing view
  // at its largest load (11.47 ns, run route-11)
  localparam real DECISION_PIN_DELAY = 11.5;
  localparam int LATENCY_LIMIT_CYCLES = 256;
  localparam real INTERVAL_LIMIT_CYCLES = 160.0;
  localparam int LOST_OBJECTS_LIMIT = 0;

  localparam real SPI_HALF = 50.0;
  localparam real SPI_LEAD = 50.0;
  localparam real SPI_LAG = 50.0;
  localparam real SPI_GAP = 250.0;
  localparam real SPI_LEAD_MIN = 40.0;
  localparam real SPI_LAG_MIN = 40.0;
  localparam real SPI_GAP_MIN = 200.0;
  localparam real STATUS_READ_LEAD = 5.5;
  localparam int READ_CAPTURE_CYCLES = 5;
  localparam real RESET_TO_FRAME = 1000.0;

  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_GATE_ENABLE = 7'h07;
  localparam logic [6:0] REG_LOST_OBJECTS = 7'h13;
  localparam logic [31:0] CONTROL_RESET_VALUE = 32'h0000_00C0;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pix_clk = 1'b0;
  logic [31:0] pix_data = '0;
  logic pix_lval = 1'b0;
  logic pix_dval = 1'b0;
  wire dec_clk;
  wire dec_valid;
  wire [7:0] dec_data;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic bist_en = 1'b0;
  wire [3:0] scan_out;
  wire bist_done;
  wire bist_fail;

  funchal dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_clk(pix_clk),
    .pix_data(pix_data),
    .pix_lval(pix_lval),
    .pix_dval(pix_dval),
    .dec_clk(dec_clk),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .bist_en(bist_en),
    .scan_out(scan_out),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // Run state
  real period_ns = 8.51;
  string test_name = "";
  bit finished = 1'b0;
  longint cycle_count = 0;
  longint watchdog_limit = 100000;
  string watchdog_step = "reset";

  logic [31:0] stimulus [STIMULUS_WORDS];
  logic [31:0] expected [EXPECTED_WORDS];

  // Expected decisions, grouped by barriers
  int want_count = 0;
  logic [7:0] want_byte [EXPECTED_WORDS];
  int want_group [EXPECTED_WORDS];
  bit want_seen [EXPECTED_WORDS];
  bit want_ordered [EXPECTED_WORDS];
  int ordinal_want [256];
  int group_count = 1;
  int group_left [EXPECTED_WORDS];
  int group_first [EXPECTED_WORDS];
  int current_group = 0;
  int matched_count = 0;
  int decision_count = 0;

  int check_count = 0;
  logic [6:0] check_address [REGISTER_CHECKS];
  logic [31:0] check_value [REGISTER_CHECKS];

  // Monitors
  bit x_watch = 1'b0;
  bit decisions_on = 1'b0;
  bit reset_window = 1'b0;
  real rst_rise_time = 0.0;
  real cs_rise_time = -1000.0;
  bit spi_busy = 1'b0;
  real spi_lead = SPI_LEAD;
  real spi_lag = SPI_LAG;
  real spi_gap = SPI_GAP;
  real spi_eighth_rise = 0.0;
  logic [31:0] gate_enable_shadow = '0;

  bit latency_armed = 1'b0;
  int latency_budget = 0;
  real latency_start = 0.0;
  real latency_phase = 0.0;
  int latency_marks = 0;
  int latency_measured = 0;
  int latency_cycles = 0;
  int latency_worst = 0;

  bit window_open = 1'b0;
  bit window_used = 1'b0;
  int window_decisions = 0;
  real window_first = 0.0;
  real window_last = 0.0;

  // Stop on the first failure
  event never;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL: %s (test %s, %0.3f ns, core cycle %0d)", reason, test_name, $realtime, cycle_count);
      $finish;
    end

    // Hold the caller, since the time step still completes after $finish
    @(never);
  endtask

  // Clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core clock period %0.3f ns", period_ns);
    end
    if (period_ns <= 0.0) begin
      fail("period_ns must be positive");
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The pixel clock stretches or stops only in its low phase
  real pixel_stretch = 0.0;
  bit pixel_hold = 1'b0;
  bit pixel_stopped = 1'b0;

  initial begin
    #(PIXEL_PHASE);
    forever begin
      #(PIXEL_PERIOD / 2.0);
      pix_clk = 1'b1;
      #(PIXEL_PERIOD / 2.0);
      pix_clk = 1'b0;
      if (pixel_stretch > 0.0) begin
        #(pixel_stretch);
        pixel_stretch = 0.0;
      end
      if (pixel_hold) begin
        pixel_stopped = 1'b1;
        wait (!pixel_hold);
        pixel_stopped = 1'b0;
      end
    end
  end

  real last_core_rise = 0.0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    last_core_rise = $realtime;
  end

  real last_pixel_edge = 0.0;

  always @(posedge pix_clk) begin
    last_pixel_edge = $realtime;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle_count > watchdog_limit) begin
      fail($sformatf("watchdog: %s did not finish", watchdog_step));
    end
  end

  task automatic arm_watchdog(input string step, input longint cycles);
    watchdog_step = step;
    watchdog_limit = cycle_count + cycles;
  endtask

  // Outputs never X after the first reset
  wire [12:0] watched_outputs = {dec_clk, dec_valid, dec_data, spi_miso, bist_done, bist_fail};

  always @(posedge clk) begin
    if (x_watch && $isunknown(watched_outputs)) begin
      fail($sformatf("X on an output: dec_clk %b dec_valid %b dec_data %h spi_miso %b bist_done %b bist_fail %b",
                     dec_clk, dec_valid, dec_data, spi_miso, bist_done, bist_fail));
    end
  end

  // No decision while a reset is in force
  always @(posedge clk) begin
    if (reset_window && dec_valid !== 1'b0) begin
      fail("dec_valid high while a reset is in force");
    end
  end

  // Idle SPI output
  always @(posedge clk) begin
    if (x_watch && spi_cs_n && $realtime - cs_rise_time > 20.0 && spi_miso !== 1'b0) begin
      fail("spi_miso is not 0 while spi_cs_n is high");
    end
  end

  // Decision port, sampled mid-cycle and taken at the driver's rising edge
  bit sample_valid = 1'b0;
  logic [7:0] sample_data = '0;
  real sample_launch = 0.0;
  real last_rise = 0.0;

  always @(negedge dec_clk) begin
    sample_valid = (dec_valid === 1'b1);
    sample_data = dec_data;
    sample_launch = last_rise;
  end

  always @(posedge dec_clk) begin
    if (sample_valid && decisions_on) begin
      take_decision(sample_data, sample_launch);
    end
    sample_valid = 1'b0;
    last_rise = $realtime;
  end

  task automatic take_decision(input logic [7:0] value, input real launched);
    int index;
    int entry;
    index = decision_count;
    decision_count = decision_count + 1;
    if (finished) begin
      return;
    end
    $display("decision %0d: %02h (action %0d, tag %0d) at %0.3f ns", index, value, value[7:6], value[5:0], launched);

    // Measure to dec_valid at the pins
    if (latency_armed && launched > latency_start) begin
      latency_armed = 1'b0;
      latency_measured = latency_measured + 1;
      latency_cycles = $rtoi($ceil((launched + DECISION_PIN_DELAY - latency_start) / period_ns));
      if (latency_cycles > latency_worst) begin
        latency_worst = latency_cycles;
      end
      $display("latency of mark %0d: %0d core cycles (%0.3f ns to the launching edge, pixel edge %0.3f ns after a core edge)",
               latency_measured, latency_cycles, launched - latency_start, latency_phase);

      // Hold a closing line with a budget of its own to it
      if (latency_budget != 0 && latency_cycles > latency_budget) begin
        fail($sformatf("latency of mark %0d: %0d core cycles at the pins, over its budget of %0d", latency_measured,
                       latency_cycles, latency_budget));
      end
    end
    if (window_open) begin
      if (window_decisions == 0) begin
        window_first = launched;
      end
      window_last = launched;
      window_decisions = window_decisions + 1;
    end

    // Match against the open group
    while (current_group < group_count - 1 && group_left[current_group] == 0) begin
      current_group = current_group + 1;
    end
    entry = -1;
    if (index < 256 && ordinal_want[index] >= 0) begin
      entry = ordinal_want[index];
      if (want_byte[entry] !== value) begin
        fail($sformatf("decision %0d is %02h, expected %02h", index, value, want_byte[entry]));
        return;
      end
      if (want_group[entry] != current_group) begin
        fail($sformatf("decision %0d (%02h) came before barrier group %0d was complete", index, value, current_group));
        return;
      end
    end else begin
      for (int i = group_first[current_group]; i < want_count && want_group[i] == current_group && entry < 0; i++) begin
        if (!want_seen[i] && !want_ordered[i] && want_byte[i] === value) begin
          entry = i;
        end
      end
      if (entry < 0) begin
        fail($sformatf("decision %0d (%02h) is not expected here (barrier group %0d, %0d of its decisions still due)",
                       index, value, current_group, group_left[current_group]));
        return;
      end
    end
    want_seen[entry] = 1'b1;
    group_left[current_group] = group_left[current_group] - 1;
    matched_count = matched_count + 1;
  endtask

  // Read the case files
  task automatic load_case();
    string stimulus_path;
    string expected_path;
    int handle;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    stimulus_path = {"tests/cases/", test_name, "/stimulus.hex"};
    expected_path = {"tests/cases/", test_name, "/expected.hex"};
    handle = $fopen(stimulus_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", stimulus_path});
    end
    $fclose(handle);
    handle = $fopen(expected_path, "r");
    if (handle == 0) begin
      fail({"cannot open ", expected_path});
    end
    $fclose(handle);
    for (int i = 0; i < STIMULUS_WORDS; i++) begin
      stimulus[i] = '0;
    end
    for (int i = 0; i < EXPECTED_WORDS; i++) begin
      expected[i] = '0;
    end
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);
    parse_expected();
  endtask

  task automatic parse_expected();
    int position;
    logic [31:0] word;
    for (int i = 0; i < 256; i++) begin
      ordinal_want[i] = -1;
    end
    group_left[0] = 0;
    group_first[0] = 0;
    position = 0;
    forever begin
      if (position >= EXPECTED_WORDS) begin
        fail("expected.hex has no end word");
      end
      word = expected[position];
      position = position + 1;
      if (word == 32'hFFFF_FFFF) begin
        break;
      end
      if (word[31:24] == 8'hD0 && word[23:8] == 16'h0000) begin
        add_want(word[7:0], -1);
      end else if (word[31:24] == 8'hD1 && word[15:8] == 8'h00) begin
        add_want(word[7:0], int'(word[23:16]));
      end else if (word == 32'hD200_0000) begin
        group_left[group_count] = 0;
        group_first[group_count] = want_count;
        group_count = group_count + 1;
      end else if (word[31:8] == 24'hC0_0000) begin
        if (check_count >= REGISTER_CHECKS) begin
          fail("too many register checks");
        end
        check_address[check_count] = word[6:0];
        check_value[check_count] = expected[position];
        check_count = check_count + 1;
        position = position + 1;
      end else begin
        fail($sformatf("expected.hex word %0d (%08h) is no record", position - 1, word));
      end
    end
    $display("case %s: %0d decisions in %0d barrier groups, %0d register checks", test_name, want_count, group_count, check_count);
  endtask

  task automatic add_want(input logic [7:0] value, input int ordinal);
    want_byte[want_count] = value;
    want_group[want_count] = group_count - 1;
    want_seen[want_count] = 1'b0;
    want_ordered[want_count] = ordinal >= 0;
    if (ordinal >= 0) begin
      if (ordinal_want[ordinal] >= 0) begin
        fail($sformatf("expected.hex names decision %0d twice", ordinal));
      end
      ordinal_want[ordinal] = want_count;
    end
    group_left[group_count - 1] = group_left[group_count - 1] + 1;
    want_count = want_count + 1;
  endtask

  // SPI master, mode 0
  task automatic spi_wait_ready();
    while (spi_busy) begin
      @(posedge clk);
    end
    if ($realtime < cs_rise_time + spi_gap) begin
      #(cs_rise_time + spi_gap - $realtime);
    end
    if ($realtime < rst_rise_time + RESET_TO_FRAME) begin
      #(rst_rise_time + RESET_TO_FRAME - $realtime);
    end
  endtask

  task automatic spi_frame(input bit write, input logic [6:0] address, input logic [31:0] data, input int bits,
                           output logic [31:0] read_data);
    logic [47:0] frame;
    logic sampled;
    frame = {write, address, 8'h00, data};
    read_data = '0;
    spi_wait_ready();
    spi_busy = 1'b1;
    spi_cs_n = 1'b0;
    spi_mosi = frame[47];
    #(spi_lead - 1.0);
    for (int count = 1; count <= bits; count++) begin
      // Sample spi_miso just ahead of the rising edge
      sampled = spi_miso;
      if (count <= 16 && sampled !== 1'b0) begin
        fail($sformatf("spi_miso is %b at bit %0d of a frame, outside the data bits", sampled, 48 - count));
      end
      if (count > 16) begin
        read_data = {read_data[30:0], sampled};
      end
      #1.0;
      spi_sclk = 1'b1;
      if (count == 8) begin
        spi_eighth_rise = $realtime;
      end
      #(SPI_HALF);
      spi_sclk = 1'b0;
      if (count < 48) begin
        spi_mosi = frame[47 - count];
      end
      if (count < bits) begin
        #(SPI_HALF - 1.0);
      end
    end
    #(spi_lag);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    cs_rise_time = $realtime;
    spi_busy = 1'b0;
  endtask

  // Time of the 48th rising edge of a frame that starts now
  function automatic real frame_end_from_now();
    return $realtime + spi_lead + 47.0 * 2.0 * SPI_HALF;
  endfunction

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_frame(1'b1, address, data, 48, ignored);
    if (address == REG_GATE_ENABLE) begin
      gate_enable_shadow = data;
    end
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame(1'b0, address, 32'h0, 48, data);
  endtask

  // Switch between the bench's own frame spacing and the shortest the interface allows
  task automatic set_spi_spacing(input bit shortest);
    spi_lead = shortest ? SPI_LEAD_MIN : SPI_LEAD;
    spi_lag = shortest ? SPI_LAG_MIN : SPI_LAG;
    spi_gap = shortest ? SPI_GAP_MIN : SPI_GAP;
    $display("SPI spacing: spi_cs_n falls %0.0f ns ahead of the first rising edge, rises %0.0f ns after the last falling edge and stays high %0.0f ns",
             spi_lead, spi_lag, spi_gap);
  endtask

  // Used bits of the registers that read back what was written
  function automatic logic [31:0] readback_mask(input logic [6:0] address);
    case (address)
      7'h01: return 32'h0000_00FF;
      7'h03: return 32'h0000_FFFF;
      7'h04: return 32'h0000_FFFF;
      7'h05: return 32'h00FF_FFFF;
      7'h06: return 32'h0000_03FF;
      7'h07: return 32'hFFFF_FFFF;
      7'h08: return 32'h0000_007F;
      7'h09: return 32'hFFFF_FFFF;
      default: begin
        if (address >= 7'h20 && address <= 7'h3F && !gate_enable_shadow[address[4:0]]) begin
          return 32'h0000_01FF;
        end
        return 32'h0;
      end
    endcase
  endfunction

  // Resets
  task automatic pulse_rst_n();
    reset_window = 1'b1;
    rst_n = 1'b0;
    gate_enable_shadow = '0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    reset_window = 1'b0;
  endtask

  task automatic open_window_after(input real start);
    if (start > $realtime) begin
      #(start - $realtime);
    end
    repeat (RESET_GRACE_CYCLES) @(posedge clk);
    reset_window = 1'b1;
  endtask

  real bist_start = 0.0;
  real bist_done_rise = -1.0;

  always @(posedge bist_done) begin
    bist_done_rise = $realtime;
  end

  // STATUS read during the BIST
  bit status_read_busy = 1'b0;
  real status_read_rise = 0.0;
  logic [31:0] status_read_value = '0;

  // Place the read's 8th rising edge 5.5 core cycles ahead of the earliest edge that the BIST duration allows
  // for bist_done. A read that captures within five core cycles of that edge must still show bist_done at 0.
  task automatic timed_status_read();
    real done_edge;
    real frame_start;
    status_read_busy = 1'b1;
    @(posedge clk);
    done_edge = $realtime + (BIST_DONE_CYCLES - 2.0) * period_ns;
    frame_start = done_edge - STATUS_READ_LEAD * period_ns - spi_lead - 14.0 * SPI_HALF;
    #(frame_start - $realtime);
    spi_read(REG_STATUS, status_read_value);
    status_read_rise = spi_eighth_rise;
    status_read_busy = 1'b0;
  endtask

  task automatic check_status_reads();
    real ahead;
    logic [31:0] value;
    while (status_read_busy) begin
      @(posedge clk);
    end
    ahead = (bist_done_rise - status_read_rise) / period_ns;
    $display("bist: STATUS read %08h, its 8th rising edge %0.1f core cycles ahead of bist_done", status_read_value, ahead);
    if (ahead < real'(READ_CAPTURE_CYCLES)) begin
      fail($sformatf("the timed STATUS read came only %0.1f core cycles ahead of bist_done", ahead));
    end
    if (status_read_value[0] !== 1'b0) begin
      fail($sformatf("STATUS shows bist_done %0.1f core cycles before it rose, so the read captured later than %0d core cycles after its 8th rising edge",
                     ahead, READ_CAPTURE_CYCLES));
    end
    spi_read(REG_STATUS, value);
    $display("bist: STATUS reads %08h after bist_done", value);
    if (value[1:0] !== 2'b01) begin
      fail($sformatf("STATUS reads %08h after a BIST without fault, not bist_done alone", value));
    end
  endtask

  task automatic run_bist();
    bit done;
    real elapsed;
    $display("bist: bist_en raised");
    bist_done_rise = -1.0;
    bist_en = 1'b1;
    bist_start = $realtime;
    fork
      open_window_after($realtime);
      timed_status_read();
    join_none
    done = 1'b0;
    for (int cycle = 0; cycle < BIST_CYCLES && !done; cycle++) begin
      @(posedge clk);
      done = (bist_done === 1'b1);
    end
    if (!done) begin
      fail("bist_done did not rise");
    end

    // Check the March length, which only the BIST duration shows. Count the clock edges up to the one that
    // launched bist_done, since bist_en rises between edges
    elapsed = $ceil((bist_done_rise - bist_start) / period_ns);
    $display("bist: bist_done rose %0.0f core cycles after bist_en", elapsed);
    if (bist_done_rise < bist_start || elapsed < BIST_DONE_CYCLES - 1.0 || elapsed > BIST_DONE_CYCLES + 1.0) begin
      fail($sformatf("bist_done rose %0.0f core cycles after bist_en, not %0.0f give or take one", elapsed, BIST_DONE_CYCLES));
    end
    if (bist_fail !== 1'b0) begin
      fail("bist_fail is set after the BIST");
    end
    $display("bist: done without fault");
    check_status_reads();
    repeat (4) @(posedge clk);
    bist_en = 1'b0;
    repeat (4) @(posedge clk);
    if (bist_done !== 1'b1) begin
      fail("bist_done fell before rst_n");
    end
    pulse_rst_n();
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail still set after rst_n");
    end
  endtask

  task automatic aborted_frame();
    logic [31:0] ignored;
    // Enough bits to name CONTROL, whose change would show in every decision
    spi_frame(1'b1, REG_CONTROL, 32'h0000_0003, ABORT_BITS, ignored);
  endtask

  // Stimulus player
  int stimulus_position = 0;
  int lines_played = 0;
  bit event_pending = 1'b0;
  logic [3:0] event_kind = '0;
  int event_column = 0;
  bit latency_mark = 1'b0;
  int mark_budget = 0;
  bit reset_ended = 1'b0;
  bit reset_was_pin = 1'b0;
  int activity = 0;
  logic [31:0] line_codes [256];
  logic [31:0] line_background = '0;

  task automatic build_line();
    logic [31:0] segment;
    logic [31:0] codes;
    int start;
    int length;
    line_background = stimulus[stimulus_position];
    for (int column = 0; column < 256; column++) begin
      line_codes[column] = line_background;
    end
    stimulus_position = stimulus_position + 1;
    while (stimulus[stimulus_position][31:24] == 8'h5E) begin
      segment = stimulus[stimulus_position];
      codes = stimulus[stimulus_position + 1];
      stimulus_position = stimulus_position + 2;
      start = int'(segment[7:0]);
      length = int'(segment[16:8]);
      if (segment[23:17] != 7'h00 || length < 1 || length > 256) begin
        fail($sformatf("stimulus word %0d (%08h) is no segment", stimulus_position - 2, segment));
      end
      for (int column = start; column < start + length && column < 256; column++) begin
        line_codes[column] = codes;
      end
    end
  endtask

  task automatic play_line(input logic [31:0] header);
    int pixels;
    int gap;
    real frame_end;
    real earliest;
    bit stop;
    bit mark_here;
    case (header[27:24])
      4'h0: pixels = 256;
      4'h1: pixels = int'(header[23:12]);
      default: pixels = 256 + int'(header[23:12]);
    endcase
    gap = int'(header[11:0]);
    build_line();
    if (event_pending && event_column >= pixels) begin
      fail($sformatf("event column %0d lies outside a line of %0d pixels", event_column, pixels));
    end
    if (pixel_stopped) begin
      fail("a line while pix_clk is stopped");
    end

    // Drive only the pixels ahead of a stop
    stop = event_pending && event_kind == 4'hE;
    if (stop) begin
      if (event_column < 1) begin
        fail("pix_clk stop before the line's first pixel");
      end
      pixels = event_column;
    end
    arm_watchdog($sformatf("line %0d", lines_played), 3000 + 2 * (pixels + gap) + (event_pending ? EVENT_CYCLES : 0));

    // Pixel domain leaves a pin reset on its second edge
    if (reset_ended && reset_was_pin && last_pixel_edge <= rst_rise_time) begin
      @(posedge pix_clk);
    end

    // Start a CONTROL frame whose 48th rising edge meets the event column
    earliest = 0.0;
    if (event_pending && (event_kind == 4'h5 || event_kind == 4'h6)) begin
      spi_wait_ready();
      frame_end = frame_end_from_now();
      fork
        spi_write(REG_CONTROL, event_kind == 4'h5 ? 32'h0000_0001 : 32'h0000_0002);
        open_window_after(frame_end);
      join_none
      earliest = frame_end - PIXEL_PERIOD * real'(event_column) - PIXEL_PERIOD - PIXEL_DRIVE;
      $display("stream reset: CONTROL = %0d, 48th edge at %0.3f ns, column %0d", event_kind == 4'h5 ? 1 : 2, frame_end,
               event_column);
    end
    do begin
      @(posedge pix_clk);
    end while ($realtime <= earliest);

    // Drive the pixels
    for (int column = 0; column < pixels; column++) begin
      #(PIXEL_DRIVE);
      pix_lval = 1'b1;
      pix_dval = 1'b1;
      pix_data = column < 256 ? line_codes[column] : line_background;
      if (event_pending && column == event_column) begin
        start_line_event();
      end
      mark_here = column == pixels - 1 && latency_mark;
      if (mark_here && latency_armed) begin
        fail("a latency mark before the decision of the mark ahead of it");
      end
      @(posedge pix_clk);

      // Start the latency at the edge that takes the last pixel
      if (mark_here) begin
        latency_mark = 1'b0;
        latency_armed = 1'b1;
        latency_budget = mark_budget;
        latency_marks = latency_marks + 1;
        latency_start = $realtime;
        latency_phase = latency_start - last_core_rise;
        latency_phase = latency_phase - period_ns * $floor(latency_phase / period_ns);
      end
    end

    // Stop pix_clk in its low phase with pix_lval still high
    if (stop) begin
      pixel_hold = 1'b1;
      wait (pixel_stopped);
      $display("pix_clk stopped after %0d pixels of line %0d, pix_lval high", pixels, lines_played);
      lines_played = lines_played + 1;
      event_pending = 1'b0;
      return;
    end

    // Line gap
    #(PIXEL_DRIVE);
    pix_lval = 1'b0;
    pix_dval = 1'b0;
    pix_data = '0;
    if (gap > 1) begin
      repeat (gap - 1) @(posedge pix_clk);
    end
    lines_played = lines_played + 1;
    if (lines_played % 32 == 0) begin
      $display("%0d lines played, %0d decisions so far", lines_played, decision_count);
    end

    // Finish what the event started
    while (activity > 0) begin
      @(posedge clk);
    end
    if (event_pending && (event_kind == 4'h5 || event_kind == 4'h6)) begin
      while (spi_busy) begin
        @(posedge clk);
      end
      spi_wait_ready();
      frame_end = frame_end_from_now();
      fork
        begin
          #(frame_end - $realtime);
          reset_window = 1'b0;
        end
      join_none
      spi_write(REG_CONTROL, CONTROL_RESET_VALUE);
      $display("stream reset: CONTROL restored");
      repeat (RESTORE_WAIT_CYCLES) @(posedge clk);
      finish_reset(1'b0);
    end else if (event_pending && (event_kind == 4'h4 || event_kind == 4'h7)) begin
      finish_reset(1'b1);
    end else begin
      reset_ended = 1'b0;
    end
    event_pending = 1'b0;
  endtask

  // Restart pix_clk with pix_lval low, so the line it stopped in ends
  task automatic restart_pixel_clock();
    if (!pixel_stopped) begin
      fail("pix_clk restart while it runs");
    end
    pix_lval = 1'b0;
    pix_dval = 1'b0;
    pix_data = '0;
    pixel_hold = 1'b0;
    @(posedge pix_clk);
    $display("pix_clk restarted, pix_lval low");
  endtask

  task automatic start_line_event();
    case (event_kind)
      4'h4: begin
        $display("rst_n pulse at column %0d", event_column);
        activity = activity + 1;
        fork
          begin
            pulse_rst_n();
            activity = activity - 1;
          end
        join_none
      end
      4'h7: begin
        activity = activity + 1;
        fork
          begin
            run_bist();
            activity = activity - 1;
          end
        join_none
      end
      4'h8: begin
        $display("aborted SPI frame at column %0d", event_column);
        activity = activity + 1;
        fork
          begin
            aborted_frame();
            activity = activity - 1;
          end
        join_none
      end
      default: begin
      end
    endcase
  endtask

  task automatic finish_reset(input bit pin);
    reset_ended = 1'b1;
    reset_was_pin = pin;
  endtask

  // Registers that show a write was taken right after a reset
  task automatic confirm_first_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] mask;
    logic [31:0] value;
    mask = readback_mask(address);
    if (mask != 0) begin
      spi_read(address, value);
      if ((value & mask) !== (data & mask)) begin
        fail($sformatf("first write after a reset was not taken: register %02h reads %08h, written %08h", address, value, data));
      end
      $display("first write after the reset taken (register %02h)", address);
    end
  endtask

  task automatic wait_decisions(input string step);
    int cycles;
    cycles = 0;
    while (matched_count < want_count && cycles < DRAIN_CYCLES) begin
      @(posedge clk);
      cycles = cycles + 1;
    end
    $display("%s: %0d of %0d decisions after %0d cycles", step, matched_count, want_count, cycles);
  endtask

  task automatic play();
    logic [31:0] header;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    bit first;
    forever begin
      if (stimulus_position >= STIMULUS_WORDS - 4) begin
        fail("stimulus.hex has no end word");
      end
      header = stimulus[stimulus_position];
      stimulus_position = stimulus_position + 1;
      first = reset_ended;
      if (header[31:28] == 4'hA && header[27:24] <= 4'h2) begin
        play_line(header);
      end else if (header == 32'hE100_0000) begin
        address = stimulus[stimulus_position];
        data = stimulus[stimulus_position + 1];
        stimulus_position = stimulus_position + 2;
        arm_watchdog("SPI write", 5000);
        reset_ended = 1'b0;
        spi_write(address[6:0], data);
        if (first) begin
          confirm_first_write(address[6:0], data);
        end
      end else if (header == 32'hE200_0000) begin
        address = stimulus[stimulus_position];
        mask = stimulus[stimulus_position + 1];
        data = stimulus[stimulus_position + 2];
        stimulus_position = stimulus_position + 3;
        arm_watchdog("SPI read", 5000);
        reset_ended = 1'b0;
        spi_read(address[6:0], value);
        $display("read register %02h = %08h", address[6:0], value);
        if ((value & mask) !== data) begin
          fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address[6:0], value, data, mask));
        end
      end else if (header[31:24] == 8'hEC && header[23:1] == 23'd0) begin
        set_spi_spacing(header[0]);
      end else if (header[31:24] == 8'hE3) begin
        arm_watchdog("wait", 1000 + longint'(header[23:0]));
        repeat (int'(header[23:0])) @(posedge clk);
      end else if (header[31:12] == 20'hE4000 && header[11:0] == 12'hFFF) begin
        $display("rst_n pulse between lines");
        arm_watchdog("rst_n pulse", 1000);
        pulse_rst_n();
        finish_reset(1'b1);
      end else if (header[31:28] == 4'hE && ((header[27:24] >= 4'h4 && header[27:24] <= 4'h8) || header[27:24] == 4'hE)
                   && header[23:12] == 12'h000) begin
        if (event_pending) begin
          fail($sformatf("stimulus word %0d: a second event before one line", stimulus_position - 1));
        end
        event_pending = 1'b1;
        event_kind = header[27:24];
        event_column = int'(header[11:0]);
      end else if (header[31:24] == 8'hED) begin
        if (pixel_stopped) begin
          fail("a pix_clk phase shift while pix_clk is stopped");
        end
        pixel_stretch = real'(header[23:0]) / 1000.0;
        $display("pix_clk held low %0.3f ns longer", pixel_stretch);
      end else if (header == 32'hEE10_0000) begin
        restart_pixel_clock();
      end else if (header[31:24] == 8'hE9 && header[23:12] == 12'h000) begin
        latency_mark = 1'b1;
        mark_budget = int'(header[11:0]);
      end else if (header == 32'hEA00_0000) begin
        $display("sustained window opens");
        window_open = 1'b1;
        window_used = 1'b1;
      end else if (header == 32'hEB00_0000) begin
        $display("sustained window closes after %0d decisions", window_decisions);
        window_open = 1'b0;
      end else if (header == 32'hEF00_0000) begin
        arm_watchdog("decision wait", DRAIN_CYCLES + 1000);
        wait_decisions("wait");
      end else if (header == 32'hFFFF_FFFF) begin
        if (event_pending || latency_mark) begin
          fail("an event is left without its line");
        end
        break;
      end else begin
        fail($sformatf("stimulus word %0d (%08h) is no record", stimulus_position - 1, header));
      end
    end
  endtask

  // Main sequence
  initial begin
    load_case();
    $display("test %s, core clock %0.3f ns", test_name, period_ns);

    // Let the clocks fill every reset synchronizer before rst_n falls. A flop whose asynchronous reset
    // never sees an edge keeps its power-up value in simulation, above all behind a clock gate.
    $display("reset");
    arm_watchdog("reset", 1000);
    // The SPI clock runs only in frames, so pulse it here with spi_cs_n high to fill its synchronizer too.
    repeat (POWER_UP_CYCLES) begin
      @(posedge clk);
      spi_sclk = 1'b1;
      @(negedge clk);
      spi_sclk = 1'b0;
    end
    @(negedge clk);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    reset_window = 1'b1;
    decisions_on = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    reset_window = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        x_watch = 1'b1;
      end
    join_none
    reset_ended = 1'b1;
    reset_was_pin = 1'b1;

    $display("stimulus");
    play();

    $display("drain");
    arm_watchdog("drain", DRAIN_CYCLES + QUIET_CYCLES + 1000);
    wait_decisions("drain");
    if (matched_count < want_count) begin
      for (int i = 0; i < want_count; i++) begin
        if (!want_seen[i]) begin
          fail($sformatf("decision %02h of barrier group %0d did not arrive (%0d of %0d arrived)", want_byte[i], want_group[i],
                         matched_count, want_count));
        end
      end
    end
    repeat (QUIET_CYCLES) @(posedge clk);

    $display("register checks");
    for (int i = 0; i < check_count; i++) begin
      logic [31:0] value;
      arm_watchdog("register check", 5000);
      spi_read(check_address[i], value);
      if (value !== check_value[i]) begin
        fail($sformatf("register %02h reads %08h, expected %08h", check_address[i], value, check_value[i]));
      end
      $display("register %02h = %08h", check_address[i], value);
    end

    // Figures
    if (test_name == "dense_workload") begin
      logic [31:0] lost;
      real interval;
      string misses;
      arm_watchdog("figures", 5000);
      spi_read(REG_LOST_OBJECTS, lost);
      if (!window_used || window_decisions < 2) begin
        fail($sformatf("the sustained window holds %0d decisions, too few to measure", window_decisions));
      end
      interval = (window_last - window_first) / real'(window_decisions - 1) / period_ns;
      $display("FIGURE decision_interval_cycles %0.2f", interval);
      $display("FIGURE lost_objects %0d", lost);

      // Name every limit missed in one failure
      if (interval > INTERVAL_LIMIT_CYCLES) begin
        misses = $sformatf("decision interval of %0.2f core cycles over the limit of %0.0f", interval, INTERVAL_LIMIT_CYCLES);
      end
      if (lost > LOST_OBJECTS_LIMIT) begin
        misses = {misses, misses == "" ? "" : "; ", $sformatf("LOST_OBJECTS reads %0d, over the limit of %0d", lost,
                                                              LOST_OBJECTS_LIMIT)};
      end
      if (misses != "") begin
        fail(misses);
      end
    end
    // The latency figure is the worst closing line of the run
    if (latency_measured != latency_marks) begin
      fail($sformatf("%0d of %0d latency marks were followed by a decision", latency_measured, latency_marks));
    end
    if (test_name == "latency") begin
      if (latency_marks == 0) begin
        fail("the latency run holds no latency mark");
      end
      $display("FIGURE latency_cycles %0d", latency_worst);
      if (latency_worst > LATENCY_LIMIT_CYCLES) begin
        fail($sformatf("latency of %0d core cycles at the pins, over the bound of %0d", latency_worst, LATENCY_LIMIT_CYCLES));
      end
    end

    arm_watchdog("end", 1000);
    if (decision_count != matched_count) begin
      fail($sformatf("%0d decisions arrived, %0d expected", decision_count, want_count));
    end
    finished = 1'b1;
    $display("%0d decisions and %0d registers checked", matched_count, check_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
