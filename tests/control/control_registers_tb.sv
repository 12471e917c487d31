`timescale 1ns/1ps
module control_registers_tb;

  localparam logic [11:0] ADDRESS_ID                    = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL               = 12'h004;
  localparam logic [11:0] ADDRESS_CONFIG                = 12'h008;
  localparam logic [11:0] ADDRESS_LENGTH                = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS                = 12'h010;
  localparam logic [11:0] ADDRESS_EVENTS                = 12'h014;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE            = 12'h018;
  localparam logic [11:0] ADDRESS_COUNT_FIRST           = 12'h020;
  localparam logic [11:0] ADDRESS_COUNT_DONE            = 12'h038;
  localparam real         CLK_PERIOD                    = 0.943;

  // A slower engine clock stretches the limits, the reset length and the sweeps by the same factor
  real clk_period = CLK_PERIOD;
  real scale = 1.0;
  int  pending_limit = 10;
  int  status_limit = 20;
  int  settle_cycles = 40;
  real reset_length = 20.0;

  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period));
    scale = clk_period > CLK_PERIOD ? clk_period / CLK_PERIOD : 1.0;
    pending_limit = int'(10.0 * scale);
    status_limit = int'(20.0 * scale);
    settle_cycles = int'(40.0 * scale);
    reset_length = 20.0 * scale;
  end

  // CLOCKS
  logic clk = 1'b0;
  logic fclk = 1'b0;

  initial begin
    #0.001;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The seed also sets the phase of fclk against clk
  initial begin
    automatic int phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.05 + 0.037 * (phase_seed % 53));
    forever #1.0 fclk = ~fclk;
  end

  // DESIGN
  logic        frst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        engine_reset_n;
  logic        start_request;
  logic        config_bf16;
  logic        config_interior_tree;
  logic [3:0]  config_message;
  logic [20:0] config_length;
  logic        start_accept;
  logic        engine_busy;
  logic [6:0]  event_pulse;       // EVENTS bit order, DONE at bit 0
  logic [6:1]  error_pulse = '0;
  logic        injected_pulse = 1'b0;

  assign ahb_hready = ahb_hreadyout;

  control_registers dut (
    .fclk                  (fclk),
    .frst_n                (frst_n),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hresp             (ahb_hresp),
    .ahb_irq               (ahb_irq),
    .engine_reset_n        (engine_reset_n),
    .start_request         (start_request),
    .config_bf16           (config_bf16),
    .config_interior_tree  (config_interior_tree),
    .config_message        (config_message),
    .config_length         (config_length),
    .start_accept          (start_accept),
    .engine_busy           (engine_busy),
    .event_done            (event_pulse[0]),
    .event_rx_mismatch     (event_pulse[1] | injected_pulse),
    .event_credit_overflow (event_pulse[2]),
    .event_dma_mismatch    (event_pulse[3]),
    .event_stale_rx        (event_pulse[4]),
    .event_stale_credit    (event_pulse[5]),
    .event_stale_dma       (event_pulse[6])
  );

  // RESULTS
  int passes = 0;
  int failures = 0;
  bit stop_on_failure = 1'b0;

  initial begin
    stop_on_failure = $test$plusargs("stop_on_failure");
  end

  function automatic void check(bit condition, string what);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      $display("FAIL %0.3f ns: %s", $realtime, what);
      if (stop_on_failure) begin
        $fatal(1, "stopped at the first failure");
      end
    end
  endfunction

  // ENGINE MODEL
  // Takes a start when idle, runs for core_run_cycles and then signals done
  logic        core_busy = 1'b0;
  bit          core_hold = 1'b0;
  int          core_accept_delay = 0;
  int          core_run_cycles = 30;
  int          request_cycles = 0;
  int          run_left = 0;
  int          starts_taken = 0;
  logic [26:0] taken_config = '0;
  logic [26:0] expected_config = '0;
  logic        done_pulse = 1'b0;

  assign start_accept = start_request & !core_busy & !core_hold & (request_cycles >= core_accept_delay);
  assign engine_busy = core_busy;

  always @(posedge clk) begin
    done_pulse <= 1'b0;
    if (!engine_reset_n) begin
      core_busy <= 1'b0;
      request_cycles <= 0;
      run_left <= 0;
    end else begin
      request_cycles <= start_request ? request_cycles + 1 : 0;
      if (start_accept) begin
        check({config_bf16, config_interior_tree, config_message, config_length} == expected_config,
              $sformatf("configuration taken %h, written %h",
                        {config_bf16, config_interior_tree, config_message, config_length}, expected_config));
        taken_config <= {config_bf16, config_interior_tree, config_message, config_length};
        starts_taken <= starts_taken + 1;
        core_busy <= 1'b1;
        run_left <= core_run_cycles;
        request_cycles <= 0;
      end else if (core_busy) begin
        if (run_left == 1) begin
          core_busy <= 1'b0;
          done_pulse <= 1'b1;
        end
        run_left <= run_left - 1;
      end
    end
  end

  // EVENT SOURCES
  int          event_percent [1:6] = '{default: 0};
  bit          inject_extra_event = 1'b0;
  logic [15:0] expected_count [0:6] = '{default: 16'd0};

  always @(posedge clk) begin
    for (int k = 0; k <= 6; k++) begin
      if (!engine_reset_n) begin
        expected_count[k] <= 16'd0;
      end else if (event_pulse[k] && (k == 0 || expected_count[k] != 16'hFFFF)) begin
        expected_count[k] <= expected_count[k] + 16'd1;
      end
    end
  end

  // DONE pulses in the cycle in which busy falls, and in each of done_burst_left cycles without a message
  int   done_burst_left = 0;
  logic done_burst_pulse = 1'b0;

  always @(posedge clk) begin
    done_burst_pulse <= engine_reset_n && done_burst_left > 0;
    if (done_burst_left > 0) begin
      done_burst_left <= done_burst_left - 1;
    end
  end

  assign event_pulse = {error_pulse, done_pulse | done_burst_pulse};

  always @(posedge clk) begin
    for (int k = 1; k <= 6; k++) begin
      if (event_percent[k] == 0) begin
        error_pulse[k] <= 1'b0;
      end else begin
        error_pulse[k] <= engine_reset_n && ($urandom_range(99) < event_percent[k]);
      end
    end
  end

  // A pulse that the reference above does not see, to show that the checks catch a wrong count
  task automatic extra_event();
    @(posedge clk);
    #0.1;
    injected_pulse = 1'b1;
    @(posedge clk);
    #0.1;
    injected_pulse = 1'b0;
  endtask

  // PROTOCOL MONITORS
  // Each check compares the values right before this edge with those right before the previous one
  logic        accept_previous = 1'b0;
  int          reset_edges = 0;
  logic        request_previous = 1'b0;
  logic [26:0] config_previous = '0;

  always @(posedge clk) begin
    if (accept_previous) begin
      check(!start_request, "start_request still high after start_accept");
    end
    if (reset_edges >= 2) begin
      check(!start_request, "start_request high while the engine is in reset");
    end
    if (request_previous && start_request) begin
      check({config_bf16, config_interior_tree, config_message, config_length} == config_previous,
            "configuration changed while start_request is high");
    end
    accept_previous = start_accept;
    reset_edges = engine_reset_n ? 0 : reset_edges + 1;
    request_previous = start_request;
    config_previous = {config_bf16, config_interior_tree, config_message, config_length};
  end

  // The reset must be low at the edge and 1 ps later, so that one falling in the same time step is left out
  always @(posedge clk) begin
    if (!rst_n) begin
      #0.001;
      if (!rst_n) begin
        check(!engine_reset_n, "engine_reset_n high while rst_n is low");
      end
    end
  end

  always @(posedge fclk) begin
    if (!frst_n) begin
      #0.001;
      if (!frst_n) begin
        check(!ahb_hreadyout, "ahb_hreadyout high while frst_n is low");
      end
    end
  end

  // Release at the second edge after the reset rises, one to two periods later
  always @(posedge rst_n) begin
    automatic realtime rise = $realtime;
    if (!test_mode) begin
      wait (engine_reset_n || !rst_n);
      if (rst_n) begin
        check($realtime - rise > clk_period - 0.003 && $realtime - rise < 2.0 * clk_period + 0.003,
              $sformatf("engine_reset_n released %.3f ns after rst_n", $realtime - rise));
      end
    end
  end

  always @(posedge frst_n) begin
    automatic realtime rise = $realtime;
    if (!test_mode) begin
      wait (ahb_hreadyout || !frst_n);
      if (frst_n) begin
        check($realtime - rise > 1.997 && $realtime - rise < 4.003,
              $sformatf("ahb_hreadyout back %.3f ns after frst_n", $realtime - rise));
      end
    end
  end

  always @(negedge rst_n) begin
    #0.001;
    check(!engine_reset_n, "engine_reset_n not low at the falling edge of rst_n");
  end

  always @(negedge frst_n) begin
    #0.001;
    check(!ahb_hreadyout, "ahb_hreadyout not low at the falling edge of frst_n");
  end

  // AHB-LITE MASTER
  typedef struct {
    logic [11:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] write_data;
    logic [31:0] read_data;
    logic        error;
  } transfer_t;

  transfer_t transfers [$];

  task automatic fabric_cycles(int count);
    repeat (count) begin
      @(posedge fclk);
      #0.25;
    end
  endtask

  task automatic queue_transfer(logic [11:0] address, logic write, logic [31:0] write_data, logic [2:0] size = 3'd2);
    transfer_t item;
    item.address = address;
    item.write = write;
    item.size = size;
    item.write_data = write_data;
    item.read_data = '0;
    item.error = 1'b0;
    transfers.push_back(item);
  endtask

  // The caller hands the queue to the bus process and resumes 0.25 ns after the edge that completes it
  int bus_requests = 0;
  int bus_completions = 0;

  task automatic run_transfers();
    bus_requests++;
    wait (bus_completions == bus_requests);
  endtask

  // Runs the queue back to back and checks the timing of every response
  initial begin
    int   issued;
    int   in_data;
    int   completed;
    bit   error_first;
    logic ready;
    logic response;
    logic [31:0] data;

    forever begin
      wait (bus_requests != bus_completions);
      issued = 0;
      in_data = -1;
      completed = 0;
      error_first = 1'b0;
      while (completed < transfers.size()) begin
        if (issued < transfers.size()) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = transfers[issued].address;
          ahb_hwrite = transfers[issued].write;
          ahb_hsize = transfers[issued].size;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_haddr = 12'($urandom);
          ahb_hwrite = 1'($urandom);
        end
        ahb_hwdata = (in_data >= 0 && transfers[in_data].write) ? transfers[in_data].write_data : $urandom;
        ready = ahb_hreadyout;
        response = ahb_hresp;
        data = ahb_hrdata;

        @(posedge fclk);
        #0.25;

        if (in_data >= 0) begin
          if (ready) begin
            check(!response || error_first, "ERROR completed without its first cycle");
            transfers[in_data].error = response;
            transfers[in_data].read_data = data;
            completed++;
            in_data = -1;
            error_first = 1'b0;
          end else if (response) begin
            check(!error_first, "ERROR first cycle longer than one cycle");
            error_first = 1'b1;
          end else begin
            check(1'b0, "wait state on a transfer");
          end
        end else begin
          check(ready && !response, "response outside a data phase");
        end
        if (ready && issued < transfers.size()) begin
          in_data = issued;
          issued++;
        end
      end
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      bus_completions = bus_requests;
    end
  end

  // REGISTER ACCESS
  logic [7:0]  mirror_config = '0;
  logic [20:0] mirror_length = '0;
  logic [7:0]  mirror_irq_enable = '0;

  task automatic write_register(logic [11:0] address, logic [31:0] value, bit expect_error = 1'b0);
    transfers.delete();
    queue_transfer(address, 1'b1, value);
    run_transfers();
    check(transfers[0].error == expect_error,
          $sformatf("write %h to %h answered %s", value, address, transfers[0].error ? "ERROR" : "OKAY"));
    if (!transfers[0].error) begin
      note_write(address, value);
    end
  endtask

  function automatic void note_write(logic [11:0] address, logic [31:0] value);
    case (address)
      ADDRESS_CONFIG:     mirror_config = value[7:0] & 8'hF3;
      ADDRESS_LENGTH:     mirror_length = value[20:0];
      ADDRESS_IRQ_ENABLE: mirror_irq_enable = value[7:0];
      ADDRESS_CONTROL: begin
        if (value[0]) begin
          expected_config = {mirror_config[0], mirror_config[1], mirror_config[7:4], mirror_length};
        end
      end
      default: ;
    endcase
  endfunction

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    transfers.delete();
    queue_transfer(address, 1'b0, '0);
    run_transfers();
    check(!transfers[0].error, $sformatf("read of %h answered ERROR", address));
    value = transfers[0].read_data;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    check(value == expected, $sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // STATUS MODEL
  logic [15:0] baseline_count [0:6] = '{default: 16'd0};
  logic [7:0]  expected_events = '0;

  task automatic quiet_events();
    for (int k = 1; k <= 6; k++) begin
      event_percent[k] = 0;
    end
  endtask

  // Long checks run in processes of their own, so that every call does not copy them into the caller
  string checkpoint_where;
  int    checkpoint_requests = 0;
  int    checkpoint_completions = 0;

  task automatic checkpoint(string where);
    checkpoint_where = where;
    checkpoint_requests++;
    wait (checkpoint_completions == checkpoint_requests);
  endtask

  // With the event sources quiet, every counter change since the last checkpoint must have set its EVENTS bit
  initial begin
    string       where;
    logic [31:0] value;
    logic [31:0] events;

    forever begin
      wait (checkpoint_requests != checkpoint_completions);
      where = checkpoint_where;
      fabric_cycles(settle_cycles);
      for (int k = 0; k <= 6; k++) begin
        if (expected_count[k] != baseline_count[k]) begin
          expected_events[k] = 1'b1;
        end
        baseline_count[k] = expected_count[k];
      end
      for (int k = 1; k <= 6; k++) begin
        expect_register(ADDRESS_COUNT_FIRST + 12'(4 * (k - 1)), {16'd0, expected_count[k]},
                        $sformatf("%s: COUNT %0d", where, k));
      end
      expect_register(ADDRESS_COUNT_DONE, {16'd0, expected_count[0]}, {where, ": COUNT_DONE"});
      expect_register(ADDRESS_STATUS, {30'd0, !engine_reset_n, core_busy}, {where, ": STATUS"});
      read_register(ADDRESS_EVENTS, events);
      check(events == {24'd0, expected_events}, $sformatf("%s: EVENTS reads %h, expected %h", where, events, expected_events));
      read_register(ADDRESS_IRQ_ENABLE, value);
      check(ahb_irq == |(events[7:0] & value[7:0]), {where, ": ahb_irq differs from EVENTS and IRQ_ENABLE"});
      write_register(ADDRESS_IRQ_ENABLE, {24'd0, events[7:0]});
      check(ahb_irq == |events[7:0], {where, ": ahb_irq late after enabling every set bit"});
      write_register(ADDRESS_IRQ_ENABLE, {24'd0, ~events[7:0]});
      check(!ahb_irq, {where, ": ahb_irq late after disabling every set bit"});
      write_register(ADDRESS_IRQ_ENABLE, value);
      check(ahb_irq == |(events[7:0] & value[7:0]), {where, ": ahb_irq late after restoring IRQ_ENABLE"});
      checkpoint_completions = checkpoint_requests;
    end
  end

  // Takes a new baseline once the counters have settled, then clears every EVENTS bit
  task automatic clear_events();
    fabric_cycles(settle_cycles);
    for (int k = 0; k <= 6; k++) begin
      baseline_count[k] = expected_count[k];
    end
    write_register(ADDRESS_EVENTS, 32'hFF);
    expected_events = '0;
  endtask

  // The engine reset clears the counters and the fabric side takes zero as the baseline
  task automatic engine_reset_baseline();
    for (int k = 0; k <= 6; k++) begin
      baseline_count[k] = 16'd0;
    end
  endtask

  // START HELPERS
  task automatic wait_pending_clear(int limit, output int cycles);
    logic [31:0] value;
    cycles = 0;
    do begin
      read_register(ADDRESS_CONTROL, value);
      cycles += 2;
    end while (value[0] && cycles < 400);
    check(cycles <= limit, $sformatf("START_PENDING cleared after %0d fclk cycles, limit %0d", cycles, limit));
  endtask

  task automatic wait_engine_idle();
    int guard = 0;
    while ((core_busy || start_request) && guard < 20000) begin
      fabric_cycles(1);
      guard++;
    end
    check(guard < 20000, "engine model never became idle");
  endtask

  logic [3:0] start_message_number;
  int         start_run_cycles;
  int         start_requests = 0;
  int         start_completions = 0;

  task automatic start_message(logic [3:0] message, int run_cycles = 30);
    start_message_number = message;
    start_run_cycles = run_cycles;
    start_requests++;
    wait (start_completions == start_requests);
  endtask

  // Starts a fresh message and checks that the engine takes exactly it
  initial begin
    int cycles;
    int taken_before;
    logic [31:0] config_value;
    logic [31:0] length_value;

    forever begin
      wait (start_requests != start_completions);
      wait_engine_idle();
      core_run_cycles = start_run_cycles;
      config_value = {24'($urandom), start_message_number, 2'($urandom), 2'($urandom)};
      length_value = {11'($urandom), 21'($urandom_range(2097151, 1))};
      write_register(ADDRESS_CONFIG, config_value);
      write_register(ADDRESS_LENGTH, length_value);
      taken_before = starts_taken;
      write_register(ADDRESS_CONTROL, 32'h1);
      wait_pending_clear(4 * pending_limit, cycles);
      fabric_cycles(4);
      check(starts_taken == taken_before + 1, $sformatf("start taken %0d times", starts_taken - taken_before));
      check(taken_config == expected_config, "engine took another configuration");
      start_completions = start_requests;
    end
  end

  // TESTS
  task automatic test_reset_values();
    expect_register(ADDRESS_ID, 32'h4152_0001, "ID");
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
    expect_register(ADDRESS_CONFIG, 32'h0, "CONFIG");
    expect_register(ADDRESS_LENGTH, 32'h0, "LENGTH");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS");
    expect_register(ADDRESS_EVENTS, 32'h0, "EVENTS");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    for (int k = 0; k < 7; k++) begin
      expect_register(ADDRESS_COUNT_FIRST + 12'(4 * k), 32'h0, "COUNT");
    end
    check(!ahb_irq && !start_request, "ahb_irq or start_request set after reset");
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    logic [11:0] unmapped [5] = '{12'h01C, 12'h03C, 12'h040, 12'h100, 12'hFFC};

    // Unmapped addresses read 0 and take writes with OKAY
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, "unmapped");
    end

    // Read-only registers ignore writes
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF);
    write_register(ADDRESS_COUNT_DONE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, 32'h4152_0001, "ID after write");
    expect_register(ADDRESS_STATUS, 32'h0, "STATUS after write");
    expect_register(ADDRESS_COUNT_DONE, 32'h0, "COUNT_DONE after write");

    // Fields and masks
    repeat (8) begin
      write_register(ADDRESS_CONFIG, $urandom);
      write_register(ADDRESS_LENGTH, $urandom);
      write_register(ADDRESS_IRQ_ENABLE, $urandom);
      expect_register(ADDRESS_CONFIG, {24'd0, mirror_config}, "CONFIG");
      expect_register(ADDRESS_LENGTH, {11'd0, mirror_length}, "LENGTH");
      expect_register(ADDRESS_IRQ_ENABLE, {24'd0, mirror_irq_enable}, "IRQ_ENABLE");
    end

    // Byte and halfword sizes and unaligned addresses reach the whole word
    transfers.delete();
    queue_transfer(ADDRESS_CONFIG + 12'd1, 1'b0, '0, 3'd0);
    queue_transfer(ADDRESS_LENGTH + 12'd2, 1'b0, '0, 3'd1);
    queue_transfer(ADDRESS_ID + 12'd3, 1'b0, '0, 3'd0);
    run_transfers();
    check(transfers[0].read_data == {24'd0, mirror_config}, "byte read of CONFIG");
    check(transfers[1].read_data == {11'd0, mirror_length}, "halfword read of LENGTH");
    check(transfers[2].read_data == 32'h4152_0001, "byte read of ID");
    transfers.delete();
    queue_transfer(ADDRESS_LENGTH + 12'd1, 1'b1, 32'h0012_3456, 3'd0);
    run_transfers();
    note_write(ADDRESS_LENGTH, 32'h0012_3456);
    expect_register(ADDRESS_LENGTH, 32'h0012_3456, "LENGTH after a byte write");

    // A read right behind a write returns the new value
    repeat (8) begin
      value = $urandom;
      transfers.delete();
      queue_transfer(ADDRESS_LENGTH, 1'b1, value);
      queue_transfer(ADDRESS_LENGTH, 1'b0, '0);
      queue_transfer(ADDRESS_CONFIG, 1'b1, ~value);
      queue_transfer(ADDRESS_CONFIG, 1'b0, '0);
      queue_transfer(ADDRESS_IRQ_ENABLE, 1'b1, value >> 8);
      queue_transfer(ADDRESS_IRQ_ENABLE, 1'b0, '0);
      run_transfers();
      note_write(ADDRESS_LENGTH, value);
      note_write(ADDRESS_CONFIG, ~value);
      note_write(ADDRESS_IRQ_ENABLE, value >> 8);
      check(transfers[1].read_data == {11'd0, value[20:0]}, "LENGTH read behind its write");
      check(transfers[3].read_data == {24'd0, ~value[7:0] & 8'hF3}, "CONFIG read behind its write");
      check(transfers[5].read_data == {24'd0, value[15:8]}, "IRQ_ENABLE read behind its write");
    end
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_start();
    int cycles;
    int worst = 0;
    int taken_before;

    // LENGTH of 0 refuses a start
    write_register(ADDRESS_LENGTH, 32'h0);
    write_register(ADDRESS_CONTROL, 32'h1, 1'b1);
    fabric_cycles(20);
    check(!start_request && starts_taken == 0, "start taken with LENGTH 0");
    expect_register(ADDRESS_CONTROL, 32'h0, "START_PENDING after a refused start");

    // Plain starts, the engine taking them at once, and the time for START_PENDING to clear
    core_accept_delay = 0;
    for (int i = 0; i < 24; i++) begin
      wait_engine_idle();
      fabric_cycles(i % 3);
      write_register(ADDRESS_CONFIG, $urandom);
      write_register(ADDRESS_LENGTH, $urandom_range(2097151, 1));
      taken_before = starts_taken;
      write_register(ADDRESS_CONTROL, 32'h1);
      wait_pending_clear(pending_limit, cycles);
      if (cycles > worst) begin
        worst = cycles;
      end
      check(starts_taken == taken_before + 1, "start not taken exactly once");
      check(taken_config == expected_config, "engine took another configuration");
    end
    $display("START_PENDING clears within %0d fclk cycles of the write", worst);

    // A write of 0 to CONTROL starts nothing
    wait_engine_idle();
    taken_before = starts_taken;
    write_register(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    fabric_cycles(pending_limit);
    check(starts_taken == taken_before && !start_request, "write of 0 to CONTROL started a message");
    expect_register(ADDRESS_CONTROL, 32'h0, "START_PENDING after a write of 0");

    // Writes while a start is pending: START, CONFIG and LENGTH are refused and change nothing
    core_hold = 1'b1;
    write_register(ADDRESS_CONFIG, 32'h0000_0092);
    write_register(ADDRESS_LENGTH, 32'h0000_0123);
    write_register(ADDRESS_CONTROL, 32'h1);
    fabric_cycles(pending_limit);
    check(start_request, "start_request not raised");
    write_register(ADDRESS_CONTROL, 32'h1, 1'b1);
    write_register(ADDRESS_CONTROL, 32'h0, 1'b1);
    write_register(ADDRESS_CONFIG, 32'h0000_00F3, 1'b1);
    write_register(ADDRESS_LENGTH, 32'h0000_0001, 1'b1);
    expect_register(ADDRESS_CONFIG, 32'h0000_0092, "CONFIG after a refused write");
    expect_register(ADDRESS_LENGTH, 32'h0000_0123, "LENGTH after a refused write");
    expect_register(ADDRESS_CONTROL, 32'h1, "START_PENDING while the engine holds off");

    // Back to back: a START and a CONFIG write right behind it, which must see the start pending
    core_hold = 1'b0;
    wait_pending_clear(4 * pending_limit, cycles);
    wait_engine_idle();
    core_hold = 1'b1;
    transfers.delete();
    queue_transfer(ADDRESS_CONTROL, 1'b1, 32'h1);
    queue_transfer(ADDRESS_CONTROL, 1'b0, 32'h0);
    queue_transfer(ADDRESS_CONFIG, 1'b1, 32'h0);
    queue_transfer(ADDRESS_CONTROL, 1'b1, 32'h1);
    run_transfers();
    note_write(ADDRESS_CONTROL, 32'h1);
    check(!transfers[0].error && transfers[2].error && transfers[3].error, "responses behind a START");
    check(transfers[1].read_data == 32'h1, "START_PENDING read right behind a START");
    core_hold = 1'b0;
    wait_pending_clear(4 * pending_limit, cycles);

    // A start written as soon as the previous one clears, while its acknowledge may still be up
    wait_engine_idle();
    taken_before = starts_taken;
    core_run_cycles = 4;
    for (int i = 0; i < 6; i++) begin
      write_register(ADDRESS_CONTROL, 32'h1);
      wait_pending_clear(4 * pending_limit, cycles);
    end
    wait_engine_idle();
    check(starts_taken == taken_before + 6, $sformatf("%0d of 6 back-to-back starts taken", starts_taken - taken_before));
    check(taken_config == expected_config, "engine took another configuration");
    core_run_cycles = 30;
  endtask

  // Response times of STATUS.BUSY and a counter, polled with back-to-back reads
  task automatic test_status_latency();
    logic [31:0] value;
    realtime     mark;
    real         worst = 0.0;
    real         elapsed;
    logic [15:0] count_before;

    for (int i = 0; i < 12; i++) begin
      wait_engine_idle();
      fabric_cycles(settle_cycles);
      core_run_cycles = 300 + 37 * i;
      write_register(ADDRESS_CONTROL, 32'h1);
      @(posedge core_busy);
      mark = $realtime;
      do begin
        read_register(ADDRESS_STATUS, value);
      end while (!value[0] && $realtime - mark < 400.0 * scale);
      elapsed = ($realtime - mark) / 2.0;
      if (elapsed > worst) begin
        worst = elapsed;
      end
      count_before = expected_count[0];
      @(negedge core_busy);
      mark = $realtime;
      do begin
        read_register(ADDRESS_COUNT_DONE, value);
      end while (value[15:0] == count_before && $realtime - mark < 400.0 * scale);
      elapsed = ($realtime - mark) / 2.0;
      if (elapsed > worst) begin
        worst = elapsed;
      end
      expect_register(ADDRESS_STATUS, 32'h0, "STATUS when COUNT_DONE moved");
    end
    check(worst <= real'(status_limit), $sformatf("status followed the engine after %.1f fclk cycles", worst));

    // Short messages: the first STATUS read with BUSY back at 0 and a COUNT_DONE read right behind it
    // must already count the message, which needs the busy level and the counters in one snapshot
    for (int i = 0; i < 100; i++) begin
      wait_engine_idle();
      fabric_cycles(8);
      core_run_cycles = 60 + i;
      count_before = expected_count[0];
      write_register(ADDRESS_CONTROL, 32'h1);
      do begin
        read_register(ADDRESS_STATUS, value);
      end while (!value[0]);
      do begin
        transfers.delete();
        queue_transfer(ADDRESS_STATUS, 1'b0, '0);
        queue_transfer(ADDRESS_COUNT_DONE, 1'b0, '0);
        run_transfers();
      end while (transfers[0].read_data[0]);
      check(transfers[1].read_data[15:0] == count_before + 16'd1, "STATUS.BUSY fell before COUNT_DONE moved");
    end
    $display("STATUS and counters follow the engine within %.1f fclk cycles", worst);
    checkpoint("status latency");
  endtask

  task automatic test_events();
    logic [31:0] value;
    int          sets_met;

    clear_events();
    checkpoint("events cleared");

    // Random traffic on every error kind
    for (int round = 0; round < 6; round++) begin
      for (int k = 1; k <= 6; k++) begin
        event_percent[k] = $urandom_range(3) == 0 ? 0 : $urandom_range(60);
      end
      start_message(4'(round), 200);
      fabric_cycles($urandom_range(200, 50));
      wait_engine_idle();
      quiet_events();
      checkpoint($sformatf("event round %0d", round));
      write_register(ADDRESS_IRQ_ENABLE, $urandom);
      checkpoint("irq enable");
      value = 32'($urandom) & 32'h7F;
      write_register(ADDRESS_EVENTS, value);
      expected_events &= ~value[7:0];
      checkpoint("partial clear");
    end

    // A clearing write during a steady stream leaves the bit set soon after
    event_percent[3] = 100;
    fabric_cycles(20);
    repeat (10) begin
      write_register(ADDRESS_EVENTS, 32'h08);
      fabric_cycles(status_limit + 4);
      read_register(ADDRESS_EVENTS, value);
      check(value[3], "DMA_MISMATCH not set again under a steady stream");
    end

    // A clearing write and a read right behind it: the read shows the bit only when a set met the clear
    sets_met = 0;
    for (int i = 0; i < 150; i++) begin
      transfers.delete();
      queue_transfer(ADDRESS_EVENTS, 1'b1, 32'h08);
      queue_transfer(ADDRESS_EVENTS, 1'b0, '0);
      run_transfers();
      if (transfers[1].read_data[3]) begin
        sets_met++;
      end
      fabric_cycles($urandom_range(3));
    end
    check(sets_met > 0, "no event set met a clearing write in 150 tries");
    quiet_events();
    clear_events();
    checkpoint("stream stopped");
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    checkpoint("irq disabled");
  endtask

  task automatic test_saturation();
    logic [31:0] value;

    event_percent[6] = 100;
    repeat (70000) @(posedge clk);
    #0.25;
    quiet_events();
    checkpoint("saturation");
    expect_register(ADDRESS_COUNT_FIRST + 12'h14, 32'h0000_FFFF, "COUNT_STALE_DMA saturated");
    clear_events();
    event_percent[6] = 100;
    fabric_cycles(200);
    quiet_events();
    checkpoint("events at saturation");
    read_register(ADDRESS_EVENTS, value);
    check(!value[6], "STALE_DMA set by a saturated counter");
  endtask

  // COUNT_DONE counts modulo 65,536: each message across its wrap sets EVENTS.DONE and raises ahb_irq
  task automatic test_done_wrap();
    logic [31:0] value;

    clear_events();
    @(posedge clk);
    #0.25;
    done_burst_left = 32'h0000_FFFC - int'(expected_count[0]);
    wait (done_burst_left == 0);
    repeat (4) @(posedge clk);
    checkpoint("COUNT_DONE before its wrap");
    expect_register(ADDRESS_COUNT_DONE, 32'h0000_FFFC, "COUNT_DONE before its wrap");
    write_register(ADDRESS_IRQ_ENABLE, 32'h1);
    for (int i = 0; i < 6; i++) begin
      clear_events();
      start_message(4'(i), 20);
      wait_engine_idle();
      fabric_cycles(status_limit + 4);
      expect_register(ADDRESS_COUNT_DONE, {16'd0, 16'hFFFD + 16'(i)}, $sformatf("COUNT_DONE after message %0d", i));
      read_register(ADDRESS_EVENTS, value);
      check(value[0], $sformatf("EVENTS.DONE not set by message %0d, COUNT_DONE %h", i, expected_count[0]));
      check(ahb_irq, $sformatf("ahb_irq low after message %0d, COUNT_DONE %h", i, expected_count[0]));
    end
    clear_events();
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    checkpoint("after the COUNT_DONE wrap");
  endtask

  task automatic engine_reset_pulse(real extra = 0.0);
    rst_n = 1'b0;
    #(reset_length + extra);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    frst_n = 1'b0;
    #(reset_length);
    frst_n = 1'b1;
  endtask

  // The engine reset aborts a running message; the fabric side refuses starts until it ends
  task automatic test_engine_reset();
    logic [31:0] value;
    logic [7:0]  config_kept;
    logic [20:0] length_kept;

    clear_events();
    write_register(ADDRESS_IRQ_ENABLE, 32'h80);
    for (int k = 1; k <= 6; k++) begin
      event_percent[k] = 20;
    end
    start_message(4'h5, 5000);
    do begin
      read_register(ADDRESS_STATUS, value);
    end while (!value[0]);
    fabric_cycles(50);
    quiet_events();
    checkpoint("before the engine reset");
    config_kept = mirror_config;
    length_kept = mirror_length;
    fork
      engine_reset_pulse();
      begin
        fabric_cycles(3);
        expect_register(ADDRESS_STATUS, 32'h2, "STATUS in engine reset");
        write_register(ADDRESS_CONTROL, 32'h1, 1'b1);
        expect_register(ADDRESS_CONTROL, 32'h0, "START_PENDING in engine reset");
      end
    join
    engine_reset_baseline();
    expected_events[7] = 1'b1;
    checkpoint("engine reset while busy");
    check(ahb_irq, "ahb_irq not raised by ABORTED");
    expect_register(ADDRESS_CONFIG, {24'd0, config_kept}, "CONFIG kept through the engine reset");
    expect_register(ADDRESS_LENGTH, {11'd0, length_kept}, "LENGTH kept through the engine reset");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h80, "IRQ_ENABLE kept through the engine reset");
    clear_events();
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);

    // Idle engine: no ABORTED
    engine_reset_pulse();
    engine_reset_baseline();
    checkpoint("engine reset while idle");
    start_message(4'h6);
  endtask

  // The engine reset in every phase of the start handshake, then a start that must go through
  task automatic test_engine_reset_sweep();
    int taken_at_reset;

    for (int step = 0; step < 60; step++) begin
      wait_engine_idle();
      fabric_cycles(settle_cycles);
      clear_events();
      core_accept_delay = step % 3;
      write_register(ADDRESS_CONFIG, $urandom);
      write_register(ADDRESS_LENGTH, $urandom_range(2097151, 1));
      write_register(ADDRESS_CONTROL, 32'h1);
      #(0.27 * scale * step);
      fork
        engine_reset_pulse();
        begin
          fabric_cycles(3);
          expect_register(ADDRESS_CONTROL, 32'h0, "START_PENDING in engine reset");
        end
      join
      taken_at_reset = starts_taken;
      engine_reset_baseline();
      fabric_cycles(settle_cycles);
      check(starts_taken == taken_at_reset, "start taken after the engine reset");
      expect_register(ADDRESS_CONTROL, 32'h0, "START_PENDING after an engine reset");
      expect_register(ADDRESS_STATUS, 32'h0, "STATUS after an engine reset");
      start_message(4'(step));
    end
    core_accept_delay = 0;
    wait_engine_idle();
    clear_events();
    checkpoint("engine reset sweep");
  endtask

  task automatic fabric_reset_and_first_access();
    logic [31:0] value;

    fabric_reset_pulse();
    @(posedge ahb_hreadyout);
    #0.25;
    mirror_config = '0;
    mirror_length = '0;
    mirror_irq_enable = '0;
    expected_events = '0;
    read_register(ADDRESS_ID, value);
    check(value == 32'h4152_0001, "first access after the fabric reset");
  endtask

  // The fabric reset leaves a running message alone and only loses status updates
  task automatic test_fabric_reset();
    logic [15:0] count_before;

    for (int k = 1; k <= 6; k++) begin
      event_percent[k] = 30;
    end
    start_message(4'h9, 3000);
    write_register(ADDRESS_IRQ_ENABLE, 32'hFF);
    fabric_cycles(100);
    count_before = expected_count[0];
    quiet_events();
    fabric_cycles(settle_cycles);
    fabric_reset_and_first_access();
    check(engine_reset_n, "engine reset by the fabric reset");
    check(core_busy, "message stopped by the fabric reset");
    expect_register(ADDRESS_CONFIG, 32'h0, "CONFIG after the fabric reset");
    expect_register(ADDRESS_LENGTH, 32'h0, "LENGTH after the fabric reset");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the fabric reset");
    fabric_cycles(settle_cycles);
    for (int k = 0; k <= 6; k++) begin
      baseline_count[k] = expected_count[k];
    end
    checkpoint("fabric reset in mid-traffic");
    wait_engine_idle();
    repeat (3) @(posedge clk);
    fabric_cycles(1);
    check(expected_count[0] == count_before + 16'd1, "message did not complete after the fabric reset");
    checkpoint("message done after the fabric reset");
  endtask

  // The fabric reset in every phase of the start handshake: the start is taken or not, and nothing hangs
  task automatic test_fabric_reset_sweep();
    logic [31:0] value;
    int taken_before;
    int taken = 0;

    for (int step = 0; step < 60; step++) begin
      wait_engine_idle();
      fabric_cycles(settle_cycles);
      core_accept_delay = step % 4;
      write_register(ADDRESS_CONFIG, $urandom);
      write_register(ADDRESS_LENGTH, $urandom_range(2097151, 1));
      taken_before = starts_taken;
      core_run_cycles = 200;
      write_register(ADDRESS_CONTROL, 32'h1);
      #(0.23 * scale * step);
      fabric_reset_and_first_access();
      fabric_cycles(settle_cycles);
      check(starts_taken - taken_before <= 1, "start taken twice");
      read_register(ADDRESS_STATUS, value);
      check(value[0] == (starts_taken != taken_before && core_busy), "STATUS.BUSY does not show whether the start was taken");
      if (starts_taken != taken_before) begin
        taken++;
      end
      start_message(4'(step));
    end
    $display("fabric reset sweep: %0d of 60 starts taken before the reset", taken);
    core_accept_delay = 0;
    wait_engine_idle();
    clear_events();
    checkpoint("fabric reset sweep");
  endtask

  // Both resets together from random points of random traffic
  task automatic test_both_resets();
    for (int round = 0; round < 10; round++) begin
      for (int k = 1; k <= 6; k++) begin
        event_percent[k] = $urandom_range(40);
      end
      start_message(4'(round), $urandom_range(400, 20));
      #($urandom_range(3000) * 0.1);
      quiet_events();
      fork
        engine_reset_pulse(0.01 * $urandom_range(300));
        begin
          #(0.01 * $urandom_range(300));
          fabric_reset_and_first_access();
        end
      join
      wait (engine_reset_n);
      engine_reset_baseline();
      expected_events = '0;
      checkpoint("both resets");
      start_message(4'(round + 1));
      wait_engine_idle();
      checkpoint("message after both resets");
    end
  endtask

  task automatic test_test_mode();
    test_mode = 1'b1;
    #3.1;
    rst_n = 1'b0;
    #0.01;
    check(!engine_reset_n, "test_mode: engine_reset_n does not follow rst_n low");
    #5.0;
    rst_n = 1'b1;
    #0.01;
    check(engine_reset_n, "test_mode: engine_reset_n does not follow rst_n high");
    frst_n = 1'b0;
    #0.01;
    check(!ahb_hreadyout, "test_mode: ahb_hreadyout does not follow frst_n low");
    #5.0;
    frst_n = 1'b1;
    #0.01;
    check(ahb_hreadyout, "test_mode: ahb_hreadyout does not follow frst_n high");
    #(10.0 * scale);
    test_mode = 1'b0;
    mirror_config = '0;
    mirror_length = '0;
    mirror_irq_enable = '0;
    expected_events = '0;
    engine_reset_baseline();
    fabric_cycles(4);
    checkpoint("test mode");
    start_message(4'hA);
  endtask

  // SEQUENCE
  initial begin
    automatic int seed = 1;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    inject_extra_event = $test$plusargs("inject_extra_event");

    #30.0;
    rst_n = 1'b1;
    #1.3;
    frst_n = 1'b1;
    fabric_cycles(settle_cycles);

    test_reset_values();
    test_read_write();
    test_start();
    test_status_latency();
    if (inject_extra_event) begin
      extra_event();
    end
    test_events();
    if (!$test$plusargs("skip_saturation")) begin
      test_saturation();
      test_done_wrap();
    end
    test_engine_reset();
    test_engine_reset_sweep();
    test_fabric_reset();
    test_fabric_reset_sweep();
    test_both_resets();
    test_test_mode();

    $display("control: %0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "control registers test failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog expired");
  end

endmodule
