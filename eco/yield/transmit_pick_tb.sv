// Directed cases of the transmit pick between the trees, at the credit counters and the issue scheduler.
`timescale 1ns/1ps
module transmit_pick_tb;

  localparam logic [3:0] MESSAGE = 4'd5;
  localparam logic       INTERIOR_TREE = 1'b0;

  logic clk = 0;
  logic reset_n = 0;

  always #0.5 clk = ~clk;

  // CREDIT PORT AND MESSAGE
  logic       start = 0;
  logic       running = 0;
  logic       grant_valid = 0;
  logic       grant_tree = 0;
  logic [1:0] grant_role = 0;
  logic [5:0] grant_count = 0;

  // CANDIDATES
  int         forward_words [2];
  int         send_words;
  int         child0_word;
  logic       dispatch_valid = 0;

  logic [3:0]       credit_available;
  logic [3:0]       credit_low;
  logic [3:0]       credit_consume;
  logic [1:0]       forward_advance;
  logic             send_advance;
  logic             tx_valid;
  logic             tx_tree;
  logic [1:0]       tx_destination;
  logic [1:0]       tx_select;

  credit_counters u_credits (
    .clk                 (clk),
    .reset_n             (reset_n),
    .start               (start),
    .start_message       (MESSAGE),
    .start_interior_tree (INTERIOR_TREE),
    .running             (running),
    .message             (MESSAGE),
    .interior_tree       (INTERIOR_TREE),
    .grant_valid         (grant_valid),
    .grant_tree          (grant_tree),
    .grant_role          (grant_role),
    .grant_count         (grant_count),
    .grant_message       (MESSAGE),
    .consume             (credit_consume),
    .available           (credit_available),
`ifdef YIELD_PORTS
    .low                 (credit_low),
`endif
    .event_stale         (),
    .event_overflow      ()
  );

  // Banks 1 and 2 hold the forwards and bank 3 the leaf send, so only a dispatched flit takes bank 0
  issue_scheduler u_scheduler (
    .clk                          (clk),
    .reset_n                      (reset_n),
    .start                        (start),
    .bf16                         (1'b0),
    .interior_tree                (INTERIOR_TREE),
    .quiet                        (),
    .interior_reserve_a_request   (1'b0),
    .interior_reserve_b_request   (1'b0),
    .leaf_reserve_a_request       (1'b0),
    .leaf_reserve_b_request       (1'b0),
    .interior_reserve_a           (),
    .interior_reserve_b           (),
    .leaf_reserve_a               (),
    .leaf_reserve_b               (),
    .interior_reserve_a_chunk     (16'd0),
    .interior_reserve_a_words     (6'd0),
    .interior_reserve_a_entry     (3'd0),
    .interior_reserve_a_host_slot (5'd0),
    .interior_reserve_b_words     (6'd0),
    .leaf_reserve_a_chunk         (16'd0),
    .leaf_reserve_a_words         (6'd0),
    .leaf_reserve_a_entry         (3'd0),
    .leaf_reserve_a_host_slot     (5'd0),
    .leaf_reserve_b_words         (6'd0),
    .grant_room                   (1'b1),
    .grant_push                   (),
    .grant_push_tree              (),
    .grant_push_reduce            (),
    .grant_push_count             (),
    .request_push                 (),
    .request_push_interior        (),
    .request_push_entry           (),
    .request_push_slot            (),
    .request_push_chunk           (),
    .request_push_words           (),
    .dispatch_valid               (dispatch_valid),
    .dispatch_interior            (1'b1),
    .dispatch_broadcast           (1'b1),
    .dispatch_entry               (3'd0),
    .dispatch_word                (6'(child0_word + forward_words[0])),
    .dispatch_bank                (2'd0),
    .dispatch_row                 (8'd0),
    .dispatch_chunk               (16'd0),
    .dispatch_last                (1'b0),
    .host_valid                   (1'b0),
    .host_interior                (1'b0),
    .host_entry                   (3'd0),
    .host_bank                    (2'd0),
    .host_row                     (8'd0),
    .host_pop                     (),
    .interior_host_fill           (),
    .leaf_host_fill               (),
    .host_fill_entry              (),
    .interior_read_present        (3'd0),
    .interior_read_bank           ('0),
    .interior_read_row            ('0),
    .interior_read_advance        (),
    .interior_head_chunk          (16'd0),
    .interior_head_last           (1'b0),
    .interior_head_advance        (),
    .interior_child0_active       (1'b1),
    .interior_child0_entry        (3'd0),
    .interior_child0_word         (6'(child0_word)),
    .interior_forward_present     ({forward_words[1] > 0, forward_words[0] > 0}),
    .interior_forward_chunk       ('0),
    .interior_forward_last        ('0),
    .interior_forward_bank        ({2'd2, 2'd1}),
    .interior_forward_row         ('0),
    .interior_forward_advance     (forward_advance),
    .interior_write_candidate     (1'b0),
    .interior_write_entry         (3'd0),
    .interior_write_fill          (6'd0),
    .interior_write_words         (6'd0),
    .interior_write_chunk         (16'd0),
    .interior_write_slot          (5'd0),
    .interior_write_finish        (),
    .leaf_head_present            (send_words > 0),
    .leaf_head_chunk              (16'd1),
    .leaf_head_last               (1'b0),
    .leaf_head_bank               (2'd3),
    .leaf_head_row                (8'd0),
    .leaf_head_advance            (send_advance),
    .leaf_write_candidate         (1'b0),
    .leaf_write_entry             (3'd0),
    .leaf_write_fill              (6'd0),
    .leaf_write_words             (6'd0),
    .leaf_write_chunk             (16'd0),
    .leaf_write_slot              (5'd0),
    .leaf_write_finish            (),
    .credit_available             (credit_available),
`ifdef YIELD_PORTS
    .credit_low                   (credit_low),
`endif
    .credit_consume               (credit_consume),
    .write_credit_return          (1'b0),
    .bank_enable                  (),
    .bank_write                   (),
    .bank_write_dma               (),
    .bank_address                 (),
    .operand_load                 (),
    .operand_bank                 (),
    .operand_write_index          (),
    .sum_start                    (),
    .sum_bf16                     (),
    .operand_read_index           (),
    .sum_write_index              (),
    .tx_select                    (tx_select),
    .tx_bank                      (),
    .sum_read_index               (),
    .hw_select                    (),
    .hw_bank                      (),
    .rx_lane_load                 (),
    .dma_lane_load                (),
    .tx_valid                     (tx_valid),
    .tx_tree                      (tx_tree),
    .tx_destination               (tx_destination),
    .tx_chunk                     (),
    .tx_last                      (),
    .hw_valid                     (),
    .hw_chunk                     (),
    .hw_last                      (),
    .hw_slot                      ()
  );

  // CANDIDATE QUEUES
  // A bypass also advances child 0's stream, and it is only eligible with no forward waiting
  always @(posedge clk) begin
    if (forward_advance[0] && forward_words[0] > 0)
      forward_words[0] <= forward_words[0] - 1;
    if (forward_advance[1])
      forward_words[1] <= forward_words[1] - 1;
    if (forward_advance[0])
      child0_word <= child0_word + 1;
    if (send_advance)
      send_words <= send_words - 1;
  end

  // The pick register holds the flit picked at the last edge
  function automatic string picked();
    if (!tx_valid)
      return "-";
    case (tx_select)
      2'd1: return "B";
      2'd3: return "D";
      2'd2: begin
        if (tx_tree == INTERIOR_TREE && tx_destination == 2'd0)
          return "F0";
        if (tx_tree == INTERIOR_TREE && tx_destination == 2'd1)
          return "F1";
        if (tx_tree != INTERIOR_TREE && tx_destination == 2'd2)
          return "S";
      end
      default: ;
    endcase
    return $sformatf("?%0d/%0d/%0d", tx_select, tx_tree, tx_destination);
  endfunction

  // Counter index as the file gives it: interior child 0, child 1, parent, leaf parent
  task automatic grant(int counter, int count);
    grant_valid = 1;
    grant_tree = (counter == 3) ? !INTERIOR_TREE : INTERIOR_TREE;
    grant_role = (counter == 3) ? 2'd2 : 2'(counter);
    grant_count = 6'(count);
  endtask

  task automatic no_grant();
    grant_valid = 0;
    grant_count = 0;
  endtask

  // CASE SETUP
  // A reset, a start, the credits in grants of at most 32, then the candidates
  task automatic open_case(int credits [4], int forward0, int forward1, int sends);
    @(negedge clk);
    reset_n = 0;
    running = 0;
    dispatch_valid = 0;
    forward_words[0] = 0;
    forward_words[1] = 0;
    send_words = 0;
    child0_word = 0;
    repeat (2) @(negedge clk);
    reset_n = 1;
    start = 1;
    @(negedge clk);
    start = 0;
    running = 1;
    for (int counter = 0; counter < 4; counter++) begin
      int left;
      left = credits[counter];
      while (left > 0) begin
        grant(counter, (left > 32) ? 32 : left);
        left -= (left > 32) ? 32 : left;
        @(negedge clk);
      end
    end
    no_grant();
    @(negedge clk);
    forward_words[0] = forward0;
    forward_words[1] = forward1;
    send_words = sends;
  endtask

  // RUN
  int    file;
  int    passed = 0;
  int    failed = 0;
  string path;
  string column;
  string line;
  string name;
  bit    case_open = 0;
  int    case_mismatches = 0;

  task automatic close_case();
    if (!case_open)
      return;
    if (case_mismatches == 0) begin
      passed++;
      $display("case %s: PASS", name);
    end else begin
      failed++;
      $display("case %s: FAIL (%0d cycles differ)", name, case_mismatches);
    end
    case_open = 0;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/yield_picks.txt";
    if (!$value$plusargs("expect=%s", column))
      column = "yield";
    if (column != "yield" && column != "base")
      $fatal(1, "+expect=%s is neither yield nor base", column);
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    $display("cases %s, expecting the %s picks", path, column);

    while ($fgets(line, file) > 0) begin
      int credits [4];
      int forward0, forward1, sends, cycles;
      int cycle, bypass, counter, count;
      string yield_pick, base_pick, want, got;

      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;

      if (line.substr(0, 4) == "case ") begin
        close_case();
        if ($sscanf(line, "case %s %d %d %d %d %d %d %d %d", name, credits[0], credits[1], credits[2],
                    credits[3], forward0, forward1, sends, cycles) != 9)
          $fatal(1, "unread line: %s", line);
        open_case(credits, forward0, forward1, sends);
        case_open = 1;
        case_mismatches = 0;
        continue;
      end

      if ($sscanf(line, "cycle %d %d %d %d %s %s", cycle, bypass, counter, count, yield_pick, base_pick) != 6
          || !case_open)
        $fatal(1, "unread line: %s", line);

      // Inputs of this cycle's pick, then the flit it picked
      dispatch_valid = bypass != 0;
      if (count != 0)
        grant(counter, count);
      else
        no_grant();
      @(posedge clk);
      #0.1;
      got = picked();
      want = (column == "yield") ? yield_pick : base_pick;
      if (got != want) begin
        case_mismatches++;
        $display("  %s cycle %0d: picked %s, expected %s", name, cycle, got, want);
      end
      @(negedge clk);
      dispatch_valid = 0;
      no_grant();
    end
    close_case();
    $fclose(file);

    $display("transmit_pick: %0d passed, %0d failed", passed, failed);
    if (passed + failed == 0)
      $fatal(1, "no case read from %s", path);
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "watchdog: the run did not finish");
  end

endmodule
