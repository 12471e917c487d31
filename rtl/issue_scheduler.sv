// Per-cycle pick of SRAM accesses, transmit flit, sum and host write for both trees.
module issue_scheduler (
  input  logic              clk,
  input  logic              reset_n,

  // MESSAGE
  input  logic              start,
  input  logic              bf16,
  input  logic              interior_tree,
  output logic              quiet,

  // RESERVATION REQUESTS
  input  logic              interior_reserve_a_request,
  input  logic              interior_reserve_b_request,
  input  logic              leaf_reserve_a_request,
  input  logic              leaf_reserve_b_request,
  output logic              interior_reserve_a,
  output logic              interior_reserve_b,
  output logic              leaf_reserve_a,
  output logic              leaf_reserve_b,
  input  logic [15:0]       interior_reserve_a_chunk,
  input  logic [5:0]        interior_reserve_a_words,
  input  logic [2:0]        interior_reserve_a_entry,
  input  logic [4:0]        interior_reserve_a_host_slot,
  input  logic [5:0]        interior_reserve_b_words,
  input  logic [15:0]       leaf_reserve_a_chunk,
  input  logic [5:0]        leaf_reserve_a_words,
  input  logic [2:0]        leaf_reserve_a_entry,
  input  logic [4:0]        leaf_reserve_a_host_slot,
  input  logic [5:0]        leaf_reserve_b_words,

  // GRANT QUEUE AND HOST REQUESTS
  input  logic              grant_room,
  output logic              grant_push,
  output logic              grant_push_tree,
  output logic              grant_push_reduce,
  output logic [5:0]        grant_push_count,
  output logic              request_push,
  output logic              request_push_interior,
  output logic [2:0]        request_push_entry,
  output logic [4:0]        request_push_slot,
  output logic [15:0]       request_push_chunk,
  output logic [5:0]        request_push_words,

  // DISPATCH REGISTER
  input  logic              dispatch_valid,
  input  logic              dispatch_interior,
  input  logic              dispatch_broadcast,
  input  logic [2:0]        dispatch_entry,
  input  logic [5:0]        dispatch_word,
  input  logic [1:0]        dispatch_bank,
  input  logic [7:0]        dispatch_row,
  input  logic [15:0]       dispatch_chunk,
  input  logic              dispatch_last,

  // HOST OPERAND BUFFER HEAD
  input  logic              host_valid,
  input  logic              host_interior,
  input  logic [2:0]        host_entry,
  input  logic [1:0]        host_bank,
  input  logic [7:0]        host_row,
  output logic              host_pop,
  output logic              interior_host_fill,
  output logic              leaf_host_fill,
  output logic [2:0]        host_fill_entry,

  // INTERIOR TABLE
  input  logic [2:0]        interior_read_present,
  input  logic [2:0][1:0]   interior_read_bank,
  input  logic [2:0][7:0]   interior_read_row,
  output logic [2:0]        interior_read_advance,
  input  logic [15:0]       interior_head_chunk,
  input  logic              interior_head_last,
  output logic              interior_head_advance,
  input  logic              interior_child0_active,
  input  logic [2:0]        interior_child0_entry,
  input  logic [5:0]        interior_child0_word,
  input  logic [1:0]        interior_forward_present,
  input  logic [1:0][15:0]  interior_forward_chunk,
  input  logic [1:0]        interior_forward_last,
  input  logic [1:0][1:0]   interior_forward_bank,
  input  logic [1:0][7:0]   interior_forward_row,
  output logic [1:0]        interior_forward_advance,
  input  logic              interior_write_candidate,
  input  logic [2:0]        interior_write_entry,
  input  logic [5:0]        interior_write_fill,
  input  logic [5:0]        interior_write_words,
  input  logic [15:0]       interior_write_chunk,
  input  logic [4:0]        interior_write_slot,
  output logic              interior_write_finish,

  // LEAF TABLE
  input  logic              leaf_head_present,
  input  logic [15:0]       leaf_head_chunk,
  input  logic              leaf_head_last,
  input  logic [1:0]        leaf_head_bank,
  input  logic [7:0]        leaf_head_row,
  output logic              leaf_head_advance,
  input  logic              leaf_write_candidate,
  input  logic [2:0]        leaf_write_entry,
  input  logic [5:0]        leaf_write_fill,
  input  logic [5:0]        leaf_write_words,
  input  logic [15:0]       leaf_write_chunk,
  input  logic [4:0]        leaf_write_slot,
  output logic              leaf_write_finish,

  // TRANSMIT CREDITS: INTERIOR CHILD 0, CHILD 1, PARENT, LEAF PARENT
  input  logic [3:0]        credit_available,
  output logic [3:0]        credit_consume,

  // HOST-WRITE FIFO CREDITS
  input  logic              write_credit_return,

  // SLICE COMMAND
  output logic [3:0]        bank_enable,
  output logic [3:0]        bank_write,
  output logic [3:0]        bank_write_dma,
  output logic [31:0]       bank_address,
  output logic [2:0]        operand_load,
  output logic [5:0]        operand_bank,
  output logic [5:0]        operand_write_index,
  output logic              sum_start,
  output logic              sum_bf16,
  output logic [5:0]        operand_read_index,
  output logic [2:0]        sum_write_index,
  output logic [1:0]        tx_select,
  output logic [1:0]        tx_bank,
  output logic [2:0]        sum_read_index,
  output logic [1:0]        hw_select,
  output logic [1:0]        hw_bank,
  output logic              rx_lane_load,
  output logic              dma_lane_load,

  // SIDEBAND OF THE PICKED FLITS
  output logic              tx_valid,
  output logic              tx_tree,
  output logic [1:0]        tx_destination,
  output logic [15:0]       tx_chunk,
  output logic              tx_last,
  output logic              hw_valid,
  output logic [15:0]       hw_chunk,
  output logic              hw_last,
  output logic [2:0]        hw_slot
);

  localparam int QUEUE_DEPTH       = 4;
  localparam int SUM_FIFO_DEPTH    = 8;
  localparam int WRITE_CREDITS     = 8;  // result FIFO slots
  localparam int WINDOW            = 4;  // host-write words open at once, one in each bank
  localparam int SUM_TO_DRAIN      = 8;  // picks from a sum to the drain of its result

  localparam logic [1:0] SELECT_BYPASS = 2'd1;
  localparam logic [1:0] SELECT_BANK   = 2'd2;
  localparam logic [1:0] SELECT_SUM    = 2'd3;

  function automatic logic [3:0] one_hot(input logic [1:0] index);
    return 4'b0001 << index;
  endfunction

  // RESERVATION
  logic [3:0] reserve_request;   // interior reduce set, leaf host slot, interior broadcast, leaf broadcast
  logic [3:0] reserve_grant;
  logic [1:0] reserve_turn;

  assign reserve_request[0] = interior_reserve_a_request & grant_room;
  assign reserve_request[1] = leaf_reserve_a_request;
  assign reserve_request[2] = interior_reserve_b_request & grant_room;
  assign reserve_request[3] = leaf_reserve_b_request & grant_room;

  always_comb begin
    reserve_grant = 4'd0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (reserve_request[2'(reserve_turn + 2'(offset))])
        reserve_grant = one_hot(2'(reserve_turn + 2'(offset)));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      reserve_turn <= 2'd0;
    else if (reserve_grant[0])
      reserve_turn <= 2'd1;
    else if (reserve_grant[1])
      reserve_turn <= 2'd2;
    else if (reserve_grant[2])
      reserve_turn <= 2'd3;
    else if (reserve_grant[3])
      reserve_turn <= 2'd0;
  end

  assign interior_reserve_a = reserve_grant[0];
  assign leaf_reserve_a     = reserve_grant[1];
  assign interior_reserve_b = reserve_grant[2];
  assign leaf_reserve_b     = reserve_grant[3];

  // The grant and the host request of a reservation leave one cycle later from a register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_push <= 1'b0;
      request_push <= 1'b0;
    end else begin
      grant_push <= reserve_grant[0] | reserve_grant[2] | reserve_grant[3];
      request_push <= reserve_grant[0] | reserve_grant[1];
    end
  end

  always_ff @(posedge clk) begin
    grant_push_tree <= reserve_grant[3] ? !interior_tree : interior_tree;
    grant_push_reduce <= reserve_grant[0];
    grant_push_count <= reserve_grant[0] ? interior_reserve_a_words :
                        reserve_grant[2] ? interior_reserve_b_words : leaf_reserve_b_words;
    request_push_interior <= reserve_grant[0];
    request_push_entry <= reserve_grant[0] ? interior_reserve_a_entry : leaf_reserve_a_entry;
    request_push_slot <= reserve_grant[0] ? interior_reserve_a_host_slot : leaf_reserve_a_host_slot;
    request_push_chunk <= reserve_grant[0] ? interior_reserve_a_chunk : leaf_reserve_a_chunk;
    request_push_words <= reserve_grant[0] ? interior_reserve_a_words : leaf_reserve_a_words;
  end

  // PICK STATE
  logic       interior_turn;      // interior tree goes first when both trees are ready
  logic       child_turn;         // child 1 forward goes first when both are ready
  logic       write_active;
  logic       write_interior;
  logic       write_turn;         // interior tree's chunk is taken first by the host-write stream
  logic [2:0] occupancy [3];      // operand queue entries loaded or in flight, not yet summed
  logic [2:0] landed    [3];      // loaded two or more picks ago, so a sum may use them
  logic [1:0] load_index [3];
  logic [2:0] load_delay;
  logic [1:0] operand_slot;
  logic [2:0] sum_write_pointer;
  logic [2:0] sum_read_pointer;
  logic [3:0] sum_count;
  logic [3:0] drain_count;        // sums old enough to drain
  logic [SUM_TO_DRAIN-2:0] sum_age;
  logic [15:0] sum_chunk [SUM_FIFO_DEPTH];
  logic        sum_last  [SUM_FIFO_DEPTH];

  // Limits of the counters, registered so that the pick reads single flops
  logic [2:0] queue_room;
  logic [2:0] queue_landed;
  logic       sum_room;
  logic       drain_ready;

  // BANKS TAKEN BY WRITES
  logic [3:0] rx_mask;
  logic       host_grant;
  logic [3:0] write_mask;

  assign rx_mask    = dispatch_valid ? one_hot(dispatch_bank) : 4'd0;
  assign host_grant = host_valid & !rx_mask[host_bank];
  assign write_mask = rx_mask | (host_grant ? one_hot(host_bank) : 4'd0);

  // TRANSMIT CANDIDATES
  logic       bypass;
  logic [1:0] forward_ready;
  logic       send_ready;
  logic       interior_ready;
  logic       prefer_forward_1;

  assign bypass = dispatch_valid & dispatch_interior & dispatch_broadcast & interior_child0_active
                & (dispatch_entry == interior_child0_entry) & (dispatch_word == interior_child0_word)
                & credit_available[0];

  assign forward_ready[0] = interior_forward_present[0] & credit_available[0] & !write_mask[interior_forward_bank[0]];
  assign forward_ready[1] = interior_forward_present[1] & credit_available[1] & !write_mask[interior_forward_bank[1]];
  assign send_ready       = leaf_head_present & credit_available[3] & !write_mask[leaf_head_bank];
  assign interior_ready   = (|forward_ready) | drain_ready;
  assign prefer_forward_1 = forward_ready[1] & (!forward_ready[0] | child_turn);

  // TRANSMIT PICK
  logic       take_interior;
  logic       take_send;
  logic       take_forward_0;
  logic       take_forward_1;
  logic       take_drain;
  logic       tx_read;
  logic [1:0] tx_read_bank;
  logic [7:0] tx_read_row;

  assign take_interior  = !bypass & interior_ready & (!send_ready | interior_turn);
  assign take_send      = !bypass & send_ready & !take_interior;
  assign take_forward_1 = take_interior & prefer_forward_1;
  assign take_forward_0 = take_interior & forward_ready[0] & !prefer_forward_1;
  assign take_drain     = take_interior & !(|forward_ready);

  assign tx_read      = take_forward_0 | take_forward_1 | take_send;
  assign tx_read_bank = take_send ? leaf_head_bank : take_forward_1 ? interior_forward_bank[1] : interior_forward_bank[0];
  assign tx_read_row  = take_send ? leaf_head_row : take_forward_1 ? interior_forward_row[1] : interior_forward_row[0];

  // OPERAND READS, CHILD 0 FIRST
  // A read that is ready and whose bank is free of writes and of the transmit read always gets that bank,
  // either itself or through an earlier read on it, so the compares between reads come from registers
  logic [3:0] tx_use;
  logic [2:0] load_candidate;
  logic [2:0] load_first;
  logic [2:0] load;
  logic       load_child0;
  logic       load_child1;
  logic       load_host;
  logic [3:0] load_claim;

  for (genvar b = 0; b < 4; b++) begin : g_tx_use
    assign tx_use[b] = (take_forward_0 & (interior_forward_bank[0] == 2'(b)))
                     | (take_forward_1 & (interior_forward_bank[1] == 2'(b)))
                     | (take_send & (leaf_head_bank == 2'(b)));
  end

  for (genvar q = 0; q < 3; q++) begin : g_load
    assign load_candidate[q] = interior_read_present[q] & queue_room[q];
  end

  assign load_first[0] = load_candidate[0];
  assign load_first[1] = load_candidate[1] & !(load_candidate[0] & (interior_read_bank[1] == interior_read_bank[0]));
  assign load_first[2] = load_candidate[2] & !(load_candidate[0] & (interior_read_bank[2] == interior_read_bank[0]))
                       & !(load_candidate[1] & (interior_read_bank[2] == interior_read_bank[1]));

  assign load_child0 = load_first[0] & !write_mask[interior_read_bank[0]] & !tx_use[interior_read_bank[0]];
  assign load_child1 = load_first[1] & !write_mask[interior_read_bank[1]] & !tx_use[interior_read_bank[1]];
  assign load_host   = load_first[2] & !write_mask[interior_read_bank[2]] & !tx_use[interior_read_bank[2]];
  assign load        = {load_host, load_child1, load_child0};

  for (genvar b = 0; b < 4; b++) begin : g_load_claim
    assign load_claim[b] = (load_candidate[0] & (interior_read_bank[0] == 2'(b)))
                         | (load_candidate[1] & (interior_read_bank[1] == 2'(b)))
                         | (load_candidate[2] & (interior_read_bank[2] == 2'(b)));
  end

  // SUM START
  logic sum;

  assign sum = (&queue_landed) & credit_available[2] & sum_room;

  // HOST WRITE
  // The stream may read any of the four words from its window base whose bank is free, one word a
  // cycle, and each word carries its result FIFO slot so that the chunk leaves in order. Picked words
  // leave the window one cycle later, so the window flags come from registers only.
  logic [5:0]        window_base;      // first word of the chunk not yet retired from the window
  logic [WINDOW-1:0] window_picked;
  logic [2:0]        window_slot;      // result FIFO slot of the base word
  logic [WINDOW-1:0] window_present;   // word written to SRAM
  logic [WINDOW-1:0] window_inside;    // word inside the chunk
  logic [3:0]        write_room;       // result FIFO slots free from the base word on

  logic [2:0]  stream_entry;
  logic [5:0]  stream_fill;
  logic [5:0]  stream_words;
  logic [15:0] stream_chunk;
  logic [4:0]  stream_slot;

  assign stream_entry = write_interior ? interior_write_entry : leaf_write_entry;
  assign stream_fill  = write_interior ? interior_write_fill : leaf_write_fill;
  assign stream_words = write_interior ? interior_write_words : leaf_write_words;
  assign stream_chunk = write_interior ? interior_write_chunk : leaf_write_chunk;
  assign stream_slot  = write_interior ? interior_write_slot : leaf_write_slot;

  // Banks taken by every pick ahead of the host write
  logic [3:0] read_mask;

  assign read_mask = write_mask | tx_use | load_claim;

  // Window word i lies in bank base + 3 + i, so the four words cover the four banks
  logic [WINDOW-1:0] window_open;
  logic [WINDOW-1:0] window_bank_free;
  logic [WINDOW-1:0] window_read;
  logic [5:0]        straight_offset;
  logic              straight_hit;
  logic [1:0]        write_index;
  logic              write_straight;
  logic              write_read;
  logic              write_take;

  for (genvar i = 0; i < WINDOW; i++) begin : g_window
    assign window_open[i]      = write_active & !window_picked[i] & window_inside[i] & (write_room > 4'(i));
    assign window_bank_free[i] = !read_mask[2'(window_base[1:0] + 2'd3 + 2'(i))];
    assign window_read[i]      = window_open[i] & window_present[i] & window_bank_free[i];
  end

  assign straight_offset = dispatch_word - window_base;
  assign straight_hit    = dispatch_valid & dispatch_broadcast & (dispatch_interior == write_interior)
                         & (dispatch_entry == stream_entry) & (straight_offset < 6'(WINDOW));
  assign write_straight  = straight_hit & window_open[straight_offset[1:0]];
  assign write_read      = !write_straight & (|window_read);
  assign write_take      = write_straight | write_read;

  always_comb begin
    write_index = straight_offset[1:0];
    if (!write_straight) begin
      write_index = 2'd0;
      for (int i = WINDOW - 1; i >= 0; i--)
        if (window_read[i])
          write_index = 2'(i);
    end
  end

  // Row, slot and last flag of each window word are ready before the pick selects one
  logic [WINDOW-1:0][2:0] window_row;
  logic [WINDOW-1:0][2:0] window_fifo_slot;
  logic [WINDOW-1:0]      window_last;

  for (genvar i = 0; i < WINDOW; i++) begin : g_window_word
    logic [5:0] word;

    assign word                = window_base + 6'(i);
    assign window_row[i]       = word[4:2];
    assign window_fifo_slot[i] = window_slot + 3'(i);
    assign window_last[i]      = word == stream_words - 6'd1;
  end

  // WINDOW UPDATE
  logic [2:0]          retire;           // leading picked words, leaving the window at this edge
  logic [5:0]          base_after;
  logic                stream_done;
  logic                select_interior;
  logic [2*WINDOW-1:0] ahead_present;
  logic [2*WINDOW-1:0] ahead_inside;

  always_comb begin
    retire = 3'd0;
    for (int i = WINDOW - 1; i >= 0; i--)
      retire = window_picked[i] ? retire + 3'd1 : 3'd0;
  end

  assign base_after      = window_base + 6'(retire);
  assign stream_done     = write_active & (base_after == stream_words);
  assign select_interior = interior_write_candidate & (!leaf_write_candidate | write_turn);

  for (genvar j = 0; j < 2 * WINDOW; j++) begin : g_ahead
    assign ahead_present[j] = stream_fill > window_base + 6'(j);
    assign ahead_inside[j]  = stream_words > window_base + 6'(j);
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      write_active <= 1'b0;
      write_interior <= 1'b0;
      write_turn <= 1'b1;
      window_base <= 6'd0;
      window_picked <= '0;
      window_present <= '0;
      window_inside <= '0;
    end else if (!write_active) begin
      window_base <= 6'd0;
      window_picked <= '0;
      window_present <= '0;
      window_inside <= '0;
      if (interior_write_candidate || leaf_write_candidate) begin
        write_active <= 1'b1;
        write_interior <= select_interior;
        write_turn <= !select_interior;
      end
    end else if (stream_done) begin
      write_active <= 1'b0;
    end else begin
      window_base <= base_after;
      window_picked <= (window_picked | (write_take ? WINDOW'(1) << write_index : '0)) >> retire;
      for (int i = 0; i < WINDOW; i++) begin
        window_present[i] <= ahead_present[32'(retire) + i];
        window_inside[i] <= ahead_inside[32'(retire) + i];
      end
    end
  end

  assign interior_write_finish = stream_done & write_interior;
  assign leaf_write_finish     = stream_done & !write_interior;

  // Result FIFO slots are taken in stream order and come back as flits leave the FIFO
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_slot <= 3'd0;
      write_room <= 4'(WRITE_CREDITS);
    end else begin
      window_slot <= window_slot + (write_active ? retire : 3'd0);
      write_room <= write_room + 4'(write_credit_return) - (write_active ? 4'(retire) : 4'd0);
    end
  end

  // CONSUMERS
  assign host_pop           = host_grant;
  assign interior_host_fill = host_grant & host_interior;
  assign leaf_host_fill     = host_grant & !host_interior;
  assign host_fill_entry    = host_entry;

  assign interior_read_advance       = load;
  assign interior_head_advance       = sum;
  assign interior_forward_advance[0] = bypass | take_forward_0;
  assign interior_forward_advance[1] = take_forward_1;
  assign leaf_head_advance           = take_send;

  assign credit_consume[0] = bypass | take_forward_0;
  assign credit_consume[1] = take_forward_1;
  assign credit_consume[2] = sum;
  assign credit_consume[3] = take_send;

  // PICK STATE UPDATE
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      interior_turn <= 1'b1;
      child_turn <= 1'b0;
    end else begin
      if (take_send)
        interior_turn <= 1'b1;
      else if (bypass || take_interior)
        interior_turn <= 1'b0;

      if (take_forward_1)
        child_turn <= 1'b0;
      else if (bypass || take_forward_0)
        child_turn <= 1'b1;
    end
  end

  // OPERAND QUEUES AND SUM FIFO
  // Each limit flag is compared for every outcome ahead, then selected by the pick
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int q = 0; q < 3; q++) begin
        occupancy[q] <= 3'd0;
        landed[q] <= 3'd0;
        load_index[q] <= 2'd0;
      end
      queue_room <= 3'b111;
      queue_landed <= 3'b000;
      load_delay <= 3'd0;
      operand_slot <= 2'd0;
      sum_write_pointer <= 3'd0;
      sum_read_pointer <= 3'd0;
      sum_count <= 4'd0;
      sum_room <= 1'b1;
      drain_count <= 4'd0;
      drain_ready <= 1'b0;
      sum_age <= '0;
    end else begin
      for (int q = 0; q < 3; q++) begin
        occupancy[q] <= occupancy[q] + 3'(load[q]) - 3'(sum);
        landed[q] <= landed[q] + 3'(load_delay[q]) - 3'(sum);
        if (load[q])
          load_index[q] <= load_index[q] + 2'd1;
        case ({load[q], sum})
          2'b10:   queue_room[q] <= occupancy[q] != 3'(QUEUE_DEPTH - 1);
          2'b01:   queue_room[q] <= 1'b1;
          default: queue_room[q] <= occupancy[q] != 3'(QUEUE_DEPTH);
        endcase
        case ({load_delay[q], sum})
          2'b10:   queue_landed[q] <= 1'b1;
          2'b01:   queue_landed[q] <= landed[q] != 3'd1;
          default: queue_landed[q] <= landed[q] != 3'd0;
        endcase
      end
      load_delay <= load;
      if (sum) begin
        operand_slot <= operand_slot + 2'd1;
        sum_write_pointer <= sum_write_pointer + 3'd1;
      end
      if (take_drain)
        sum_read_pointer <= sum_read_pointer + 3'd1;
      sum_count <= sum_count + 4'(sum) - 4'(take_drain);
      case ({sum, take_drain})
        2'b10:   sum_room <= sum_count != 4'(SUM_FIFO_DEPTH - 1);
        2'b01:   sum_room <= 1'b1;
        default: sum_room <= sum_count != 4'(SUM_FIFO_DEPTH);
      endcase
      sum_age <= {sum_age[SUM_TO_DRAIN-3:0], sum};
      drain_count <= drain_count + 4'(sum_age[SUM_TO_DRAIN-2]) - 4'(take_drain);
      case ({sum_age[SUM_TO_DRAIN-2], take_drain})
        2'b10:   drain_ready <= 1'b1;
        2'b01:   drain_ready <= drain_count != 4'd1;
        default: drain_ready <= drain_count != 4'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sum) begin
      sum_chunk[sum_write_pointer] <= interior_head_chunk;
      sum_last[sum_write_pointer] <= interior_head_last;
    end
  end

  assign quiet = (sum_count == 4'd0) & !write_active;

  // PICK REGISTER
  logic       pick_rx;
  logic [1:0] pick_rx_bank;
  logic [7:0] pick_rx_row;
  logic       pick_dma;
  logic [1:0] pick_dma_bank;
  logic [7:0] pick_dma_row;
  logic [1:0] pick_tx_select;
  logic [1:0] pick_tx_bank;
  logic [7:0] pick_tx_row;
  logic [2:0] pick_sum_read;
  logic [2:0] pick_load;
  logic [1:0] pick_load_bank [3];
  logic [7:0] pick_load_row  [3];
  logic [1:0] pick_load_index [3];
  logic       pick_sum;
  logic [2:0] pick_sum_write;
  logic [1:0] pick_operand_slot;
  logic       pick_bf16;
  logic [1:0] pick_hw_select;
  logic [1:0] pick_hw_bank;
  logic [7:0] pick_hw_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_rx <= 1'b0;
      pick_dma <= 1'b0;
      pick_tx_select <= 2'd0;
      pick_load <= 3'd0;
      pick_sum <= 1'b0;
      pick_hw_select <= 2'd0;
      tx_valid <= 1'b0;
      hw_valid <= 1'b0;
    end else begin
      pick_rx <= dispatch_valid;
      pick_dma <= host_grant;
      pick_tx_select <= bypass ? SELECT_BYPASS : tx_read ? SELECT_BANK : take_drain ? SELECT_SUM : 2'd0;
      pick_load <= load;
      pick_sum <= sum;
      pick_hw_select <= write_straight ? SELECT_BYPASS : write_read ? SELECT_BANK : 2'd0;
      tx_valid <= bypass | tx_read | take_drain;
      hw_valid <= write_take;
    end
  end

  always_ff @(posedge clk) begin
    pick_rx_bank <= dispatch_bank;
    pick_rx_row <= dispatch_row;
    pick_dma_bank <= host_bank;
    pick_dma_row <= host_row;
    pick_tx_bank <= tx_read_bank;
    pick_tx_row <= tx_read_row;
    pick_sum_read <= sum_read_pointer;
    for (int q = 0; q < 3; q++) begin
      pick_load_bank[q] <= interior_read_bank[q];
      pick_load_row[q] <= interior_read_row[q];
      pick_load_index[q] <= load_index[q];
    end
    pick_sum_write <= sum_write_pointer;
    pick_operand_slot <= operand_slot;
    pick_bf16 <= bf16;
    pick_hw_bank <= window_base[1:0] + 2'd3 + write_index;
    pick_hw_row <= {stream_slot, window_row[write_index]};

    tx_tree <= take_send ? !interior_tree : interior_tree;
    tx_destination <= take_send | take_drain ? 2'd2 : take_forward_1 ? 2'd1 : 2'd0;
    tx_chunk <= bypass ? dispatch_chunk :
                take_send ? leaf_head_chunk :
                take_drain ? sum_chunk[sum_read_pointer] :
                take_forward_1 ? interior_forward_chunk[1] : interior_forward_chunk[0];
    tx_last <= bypass ? dispatch_last :
               take_send ? leaf_head_last :
               take_drain ? sum_last[sum_read_pointer] :
               take_forward_1 ? interior_forward_last[1] : interior_forward_last[0];
    hw_chunk <= stream_chunk;
    hw_last <= window_last[write_index];
    hw_slot <= window_fifo_slot[write_index];
  end

  // SLICE COMMAND
  logic [3:0] tx_on;
  logic [3:0] hw_on;
  logic [3:0] rx_on;
  logic [3:0] dma_on;
  logic [2:0][3:0] load_on;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign rx_on[b]  = pick_rx & (pick_rx_bank == 2'(b));
    assign dma_on[b] = pick_dma & (pick_dma_bank == 2'(b));
    assign tx_on[b]  = (pick_tx_select == SELECT_BANK) & (pick_tx_bank == 2'(b));
    assign hw_on[b]  = (pick_hw_select == SELECT_BANK) & (pick_hw_bank == 2'(b));
    for (genvar q = 0; q < 3; q++) begin : g_queue
      assign load_on[q][b] = pick_load[q] & (pick_load_bank[q] == 2'(b));
    end

    assign bank_enable[b]    = rx_on[b] | dma_on[b] | tx_on[b] | hw_on[b] | load_on[0][b] | load_on[1][b] | load_on[2][b];
    assign bank_write[b]     = rx_on[b] | dma_on[b];
    assign bank_write_dma[b] = dma_on[b];
    assign bank_address[8*b +: 8] = ({8{rx_on[b]}} & pick_rx_row)
                                  | ({8{dma_on[b]}} & pick_dma_row)
                                  | ({8{tx_on[b]}} & pick_tx_row)
                                  | ({8{hw_on[b]}} & pick_hw_row)
                                  | ({8{load_on[0][b]}} & pick_load_row[0])
                                  | ({8{load_on[1][b]}} & pick_load_row[1])
                                  | ({8{load_on[2][b]}} & pick_load_row[2]);

  end

  assign operand_load        = pick_load;
  assign operand_bank        = {pick_load_bank[2], pick_load_bank[1], pick_load_bank[0]};
  assign operand_write_index = {pick_load_index[2], pick_load_index[1], pick_load_index[0]};
  assign sum_start           = pick_sum;
  assign sum_bf16            = pick_sum & pick_bf16;
  assign operand_read_index  = pick_sum ? {3{pick_operand_slot}} : 6'd0;
  assign sum_write_index     = pick_sum ? pick_sum_write : 3'd0;
  assign tx_select           = pick_tx_select;
  assign tx_bank             = (pick_tx_select == SELECT_BANK) ? pick_tx_bank : 2'd0;
  assign sum_read_index      = (pick_tx_select == SELECT_SUM) ? pick_sum_read : 3'd0;
  assign hw_select           = pick_hw_select;
  assign hw_bank             = (pick_hw_select == SELECT_BANK) ? pick_hw_bank : 2'd0;
  assign rx_lane_load        = pick_rx;
  assign dma_lane_load       = pick_dma;

  // ONE ACCESS PER BANK, ONE TRANSMIT FLIT, NO ENTRY OVERWRITTEN
  logic [6:0] bank_users [4];
  logic [4:0] tx_takes;

  for (genvar b = 0; b < 4; b++) begin : g_bank_users
    assign bank_users[b] = {rx_on[b], dma_on[b], tx_on[b], hw_on[b], load_on[0][b], load_on[1][b], load_on[2][b]};
  end

  assign tx_takes = {bypass, take_forward_0, take_forward_1, take_drain, take_send};

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int b = 0; b < 4; b++)
        assert ((bank_users[b] & (bank_users[b] - 7'd1)) == 7'd0);
      assert ((tx_takes & (tx_takes - 5'd1)) == 5'd0);
      for (int q = 0; q < 3; q++) begin
        assert (occupancy[q] <= 3'(QUEUE_DEPTH));
        assert (!sum || landed[q] != 3'd0);
      end
      assert (sum_count <= 4'(SUM_FIFO_DEPTH));
      assert (write_room <= 4'(WRITE_CREDITS));
    end
  end

endmodule
