// Chunk slots of one tree: two rings of chunk buffers with their fill counts and consumer positions.
module chunk_slot_table #(
  parameter int SLOTS_PER_TREE = 16,
  parameter bit INTERIOR       = 1'b1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // MESSAGE
  input  logic             start,
  input  logic             start_tree,
  input  logic             running,
  input  logic [15:0]      last_chunk,
  input  logic [5:0]       last_words,
  output logic             idle,

  // RESERVATION (RING A: REDUCE SETS OR HOST SLOTS, RING B: BROADCAST SLOTS)
  output logic             reserve_a_request,
  output logic             reserve_b_request,
  input  logic             reserve_a,
  input  logic             reserve_b,
  output logic [15:0]      reserve_a_chunk,
  output logic [5:0]       reserve_a_words,
  output logic [2:0]       reserve_a_entry,
  output logic [4:0]       reserve_a_host_slot,
  output logic [5:0]       reserve_b_words,

  // RECEIVE LOOKUP
  input  logic             rx_lookup,
  input  logic             rx_broadcast,
  input  logic             rx_child,       // child 1 when set, ring A only
  input  logic [15:0]      rx_chunk,
  input  logic             rx_last,
  output logic             rx_accept,
  output logic [2:0]       rx_entry,
  output logic [5:0]       rx_word,
  output logic [1:0]       rx_bank,
  output logic [7:0]       rx_row,

  // HOST WORD WRITTEN
  input  logic             host_fill,
  input  logic [2:0]       host_fill_entry,

  // OPERAND READS OF THE HEAD REDUCE SET
  output logic [2:0]       read_present,
  output logic [2:0][1:0]  read_bank,
  output logic [2:0][7:0]  read_row,
  input  logic [2:0]       read_advance,

  // HEAD CONSUMER: SUMS (INTERIOR) OR LEAF SENDS
  output logic             head_present,
  output logic [15:0]      head_chunk,
  output logic             head_last,
  output logic [1:0]       head_bank,
  output logic [7:0]       head_row,
  input  logic             head_advance,

  // BROADCAST FORWARDS TO CHILD 0 AND CHILD 1
  output logic             child0_active,  // child 0 stream position, for the bypass
  output logic [2:0]       child0_entry,
  output logic [5:0]       child0_word,
  output logic [1:0]       forward_present,
  output logic [1:0][15:0] forward_chunk,
  output logic [1:0]       forward_last,
  output logic [1:0][1:0]  forward_bank,
  output logic [1:0][7:0]  forward_row,
  input  logic [1:0]       forward_advance,

  // HOST WRITES OF BROADCAST CHUNKS
  output logic             write_candidate,  // next chunk for the host has its word 0
  output logic [2:0]       write_entry,
  output logic [5:0]       write_fill,
  output logic [5:0]       write_words,
  output logic [15:0]      write_chunk,
  output logic [4:0]       write_slot,
  input  logic             write_finish
);

  localparam int RING       = INTERIOR ? SLOTS_PER_TREE / 4 : SLOTS_PER_TREE / 2;
  localparam int ROLE_SPAN  = SLOTS_PER_TREE / 4;  // interior slots per operand role
  localparam int FIRST_HOST = INTERIOR ? 2 * ROLE_SPAN : 0;
  localparam int FIRST_B    = INTERIOR ? 3 * ROLE_SPAN : SLOTS_PER_TREE / 2;
  localparam int INDEX      = (RING > 4) ? 3 : (RING > 2) ? 2 : 1;  // ring index bits

  // Consumers of a broadcast slot: forward to child 0, forward to child 1, host write
  localparam logic [2:0] RELEASE_MASK = INTERIOR ? 3'b111 : 3'b100;

  function automatic logic [INDEX-1:0] ring_next(input logic [INDEX-1:0] index);
    return (index == INDEX'(RING - 1)) ? '0 : index + INDEX'(1);
  endfunction

  function automatic logic [7:0] row_of(input logic [4:0] slot, input logic [2:0] word_row);
    return {slot, word_row};
  endfunction

  // SLOTS OF THIS TABLE'S TREE
  logic [4:0] slot_base;

  always_ff @(posedge clk) begin
    if (!reset_n)
      slot_base <= 5'd0;
    else if (start)
      slot_base <= start_tree ? 5'(SLOTS_PER_TREE) : 5'd0;
  end

  // RING STATE
  logic [RING-1:0]       valid_a;
  logic [RING-1:0]       valid_b;
  logic [15:0]           chunk_a [RING];
  logic [5:0]            words_a [RING];
  logic [15:0]           chunk_b [RING];
  logic [5:0]            words_b [RING];
  logic [5:0]            fill_a  [3][RING];  // child 0, child 1, host
  logic [5:0]            fill_b  [RING];
  logic [RING-1:0]       done_b  [3];        // forward 0, forward 1, host write
  logic [INDEX-1:0]      head_a;
  logic [INDEX-1:0]      tail_a;
  logic [INDEX-1:0]      head_b;
  logic [INDEX-1:0]      tail_b;
  logic [16:0]           next_a;
  logic [16:0]           next_b;
  logic                  remaining_a;
  logic                  remaining_b;
  logic                  release_a;
  logic                  release_b;

  // RESERVATION
  logic [16:0] after_a;
  logic [16:0] after_b;

  assign after_a = next_a + 17'd2;
  assign after_b = next_b + 17'd2;

  assign reserve_a_request = running & remaining_a & !valid_a[tail_a];
  assign reserve_b_request = running & remaining_b & !valid_b[tail_b];

  assign reserve_a_chunk     = next_a[15:0];
  assign reserve_a_words     = (next_a[15:0] == last_chunk) ? last_words : 6'd32;
  assign reserve_b_words     = (next_b[15:0] == last_chunk) ? last_words : 6'd32;
  assign reserve_a_entry     = 3'(tail_a);
  assign reserve_a_host_slot = slot_base + 5'(FIRST_HOST) + 5'(tail_a);

  assign idle = !(|valid_a) & !(|valid_b) & !remaining_a & !remaining_b;

  // Both outcomes of a reservation are compared ahead, so the flags only select; none is set in the
  // cycle after a start, while the chunk count is being copied
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_a <= '0;
      tail_b <= '0;
      head_a <= '0;
      head_b <= '0;
      next_a <= 17'd0;
      next_b <= 17'd0;
      remaining_a <= 1'b0;
      remaining_b <= 1'b0;
    end else if (start) begin
      tail_a <= '0;
      tail_b <= '0;
      head_a <= '0;
      head_b <= '0;
      next_a <= {16'd0, start_tree};
      next_b <= {16'd0, start_tree};
      remaining_a <= 1'b0;
      remaining_b <= 1'b0;
    end else begin
      remaining_a <= reserve_a ? (after_a <= {1'b0, last_chunk}) : (next_a <= {1'b0, last_chunk});
      remaining_b <= reserve_b ? (after_b <= {1'b0, last_chunk}) : (next_b <= {1'b0, last_chunk});
      if (reserve_a) begin
        tail_a <= ring_next(tail_a);
        next_a <= after_a;
      end
      if (reserve_b) begin
        tail_b <= ring_next(tail_b);
        next_b <= after_b;
      end
      if (release_a)
        head_a <= ring_next(head_a);
      if (release_b)
        head_b <= ring_next(head_b);
    end
  end

  // ENTRY CHUNK AND LENGTH, LOADED AT RESERVATION
  for (genvar k = 0; k < RING; k++) begin : g_entry
    logic        entry_a_clk;
    logic        entry_b_clk;
    logic [15:0] chunk_a_value;
    logic [5:0]  words_a_value;
    logic [15:0] chunk_b_value;
    logic [5:0]  words_b_value;

    clock_gate u_gate_a (
      .clk         (clk),
      .enable      (reserve_a & (tail_a == INDEX'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_a_clk)
    );

    clock_gate u_gate_b (
      .clk         (clk),
      .enable      (reserve_b & (tail_b == INDEX'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_b_clk)
    );

    always_ff @(posedge entry_a_clk) begin
      chunk_a_value <= next_a[15:0];
      words_a_value <= reserve_a_words;
    end

    always_ff @(posedge entry_b_clk) begin
      chunk_b_value <= next_b[15:0];
      words_b_value <= reserve_b_words;
    end

    assign chunk_a[k] = chunk_a_value;
    assign words_a[k] = words_a_value;
    assign chunk_b[k] = chunk_b_value;
    assign words_b[k] = words_b_value;
  end

  // RECEIVE LOOKUP
  // Each entry checks its own count against the flit, so the accept needs only the chunk compare
  logic [RING-1:0] accept_child0;
  logic [RING-1:0] accept_child1;
  logic [RING-1:0] accept_broadcast;
  logic [RING-1:0] hit;
  logic [INDEX-1:0] hit_entry;
  logic [5:0]      hit_fill;
  logic [4:0]      rx_slot;

  for (genvar k = 0; k < RING; k++) begin : g_match
    logic match_a;
    logic match_b;
    logic fits_child0;
    logic fits_child1;
    logic fits_broadcast;

    assign match_a = valid_a[k] & (chunk_a[k] == rx_chunk);
    assign match_b = valid_b[k] & (chunk_b[k] == rx_chunk);

    assign fits_child0    = (fill_a[0][k] != words_a[k]) & (rx_last == (fill_a[0][k] == words_a[k] - 6'd1));
    assign fits_child1    = (fill_a[1][k] != words_a[k]) & (rx_last == (fill_a[1][k] == words_a[k] - 6'd1));
    assign fits_broadcast = (fill_b[k] != words_b[k]) & (rx_last == (fill_b[k] == words_b[k] - 6'd1));

    assign accept_child0[k]    = rx_lookup & !rx_broadcast & !rx_child & match_a & fits_child0;
    assign accept_child1[k]    = rx_lookup & !rx_broadcast & rx_child & match_a & fits_child1;
    assign accept_broadcast[k] = rx_lookup & rx_broadcast & match_b & fits_broadcast;
    assign hit[k]              = rx_broadcast ? match_b : match_a;
  end

  always_comb begin
    hit_entry = '0;
    for (int k = 0; k < RING; k++)
      if (hit[k])
        hit_entry = INDEX'(k);
  end

  assign hit_fill  = rx_broadcast ? fill_b[hit_entry] : fill_a[{1'b0, rx_child}][hit_entry];
  assign rx_accept = |{accept_child0, accept_child1, accept_broadcast};
  assign rx_entry  = 3'(hit_entry);
  assign rx_word   = hit_fill;
  assign rx_bank   = hit_fill[1:0] + (rx_broadcast ? 2'd3 : {1'b0, rx_child});
  assign rx_slot   = rx_broadcast ? slot_base + 5'(FIRST_B) + 5'(hit_entry)
                                  : slot_base + (rx_child ? 5'(ROLE_SPAN) : 5'd0) + 5'(hit_entry);
  assign rx_row    = row_of(rx_slot, hit_fill[4:2]);

  // FILL COUNTS
  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      for (int k = 0; k < RING; k++) begin
        fill_a[0][k] <= 6'd0;
        fill_a[1][k] <= 6'd0;
        fill_a[2][k] <= 6'd0;
        fill_b[k] <= 6'd0;
      end
    end else begin
      for (int k = 0; k < RING; k++) begin
        if (reserve_a && tail_a == INDEX'(k)) begin
          fill_a[0][k] <= 6'd0;
          fill_a[1][k] <= 6'd0;
          fill_a[2][k] <= 6'd0;
        end else begin
          if (accept_child0[k])
            fill_a[0][k] <= fill_a[0][k] + 6'd1;
          if (accept_child1[k])
            fill_a[1][k] <= fill_a[1][k] + 6'd1;
          if (host_fill && host_fill_entry == 3'(k))
            fill_a[2][k] <= fill_a[2][k] + 6'd1;
        end
        if (reserve_b && tail_b == INDEX'(k))
          fill_b[k] <= 6'd0;
        else if (accept_broadcast[k])
          fill_b[k] <= fill_b[k] + 6'd1;
      end
    end
  end

  // HEAD CONSUMER AND OPERAND READS
  // Presence flags are registered: each is prepared for the pointer staying and for it moving on,
  // from the counts of the previous cycle, and the pick only selects between the two
  logic [5:0]       head_word;
  logic [5:0]       read_word [3];
  logic [4:0]       host_slot;
  logic [INDEX-1:0] head_after;

  assign head_after = ring_next(head_a);
  assign head_chunk = chunk_a[head_a];
  assign head_last  = head_word == words_a[head_a] - 6'd1;
  assign host_slot  = slot_base + 5'(FIRST_HOST) + 5'(head_a);
  assign head_bank  = head_word[1:0] + 2'd2;
  assign head_row   = row_of(host_slot, head_word[4:2]);
  assign release_a  = head_advance & head_last;

  logic head_stay;
  logic head_moved;

  assign head_stay  = valid_a[head_a] & (fill_a[2][head_a] > head_word);
  assign head_moved = head_last ? valid_a[head_after] & (fill_a[2][head_after] != 6'd0)
                                : valid_a[head_a] & (fill_a[2][head_a] > head_word + 6'd1);

  always_ff @(posedge clk) begin
    if (!reset_n || start)
      head_present <= 1'b0;
    else
      head_present <= head_advance ? head_moved : head_stay;
  end

  for (genvar q = 0; q < 3; q++) begin : g_read
    logic [4:0] slot;
    logic       stay;
    logic       moved;
    logic       released;

    assign slot            = slot_base + 5'(q * ROLE_SPAN) + 5'(head_a);
    assign read_bank[q]    = read_word[q][1:0] + 2'(q);
    assign read_row[q]     = row_of(slot, read_word[q][4:2]);

    assign stay     = valid_a[head_a] & (fill_a[q][head_a] > read_word[q]);
    assign moved    = valid_a[head_a] & (fill_a[q][head_a] > read_word[q] + 6'd1);
    assign released = valid_a[head_after] & (fill_a[q][head_after] != 6'd0);

    always_ff @(posedge clk) begin
      if (!reset_n || start)
        read_present[q] <= 1'b0;
      else
        read_present[q] <= release_a ? released : read_advance[q] ? moved : stay;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start || release_a) begin
      head_word <= 6'd0;
      for (int q = 0; q < 3; q++)
        read_word[q] <= 6'd0;
    end else begin
      if (head_advance)
        head_word <= head_word + 6'd1;
      for (int q = 0; q < 3; q++)
        if (read_advance[q])
          read_word[q] <= read_word[q] + 6'd1;
    end
  end

  // BROADCAST CONSUMERS: FORWARD 0, FORWARD 1, HOST WRITE
  logic [INDEX-1:0] consumer_entry [3];
  logic [5:0]       consumer_word  [2];
  logic [1:0]       consumer_active;
  logic [1:0]       consumer_present;
  logic [1:0]       consumer_last;
  logic [1:0]       consumer_advance;
  logic [2:0]       consumer_finish;

  assign consumer_advance = forward_advance;

  for (genvar c = 0; c < 2; c++) begin : g_consumer
    logic [INDEX-1:0] entry;
    logic [INDEX-1:0] entry_after;
    logic [5:0]       word;
    logic             present;
    logic             stay;
    logic             moved;

    assign entry_after = ring_next(entry);

    assign consumer_entry[c]   = entry;
    assign consumer_word[c]    = word;
    assign consumer_present[c] = present;

    assign consumer_active[c] = valid_b[entry] & !done_b[c][entry];
    assign consumer_last[c]   = word == words_b[entry] - 6'd1;
    assign consumer_finish[c] = consumer_advance[c] & consumer_last[c];

    assign stay  = consumer_active[c] & (fill_b[entry] > word);
    assign moved = consumer_last[c] ? valid_b[entry_after] & !done_b[c][entry_after] & (fill_b[entry_after] != 6'd0)
                                    : consumer_active[c] & (fill_b[entry] > word + 6'd1);

    always_ff @(posedge clk) begin
      if (!reset_n || start) begin
        entry <= '0;
        word <= 6'd0;
        present <= 1'b0;
      end else begin
        present <= consumer_advance[c] ? moved : stay;
        if (consumer_finish[c]) begin
          entry <= entry_after;
          word <= 6'd0;
        end else if (consumer_advance[c]) begin
          word <= word + 6'd1;
        end
      end
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_forward
    logic [4:0] slot;

    assign slot               = slot_base + 5'(FIRST_B) + 5'(consumer_entry[k]);
    assign forward_present[k] = consumer_present[k];
    assign forward_chunk[k]   = chunk_b[consumer_entry[k]];
    assign forward_last[k]    = consumer_last[k];
    assign forward_bank[k]    = consumer_word[k][1:0] + 2'd3;
    assign forward_row[k]     = row_of(slot, consumer_word[k][4:2]);
  end

  assign child0_active = consumer_active[0];
  assign child0_entry  = 3'(consumer_entry[0]);
  assign child0_word   = consumer_word[0];

  // The host-write stream keeps its own word window; the table only holds the chunk it is on
  logic [INDEX-1:0] write_index;

  assign consumer_entry[2]  = write_index;
  assign consumer_finish[2] = write_finish;
  assign write_candidate    = valid_b[write_index] & !done_b[2][write_index] & (fill_b[write_index] != 6'd0);
  assign write_entry        = 3'(write_index);
  assign write_fill         = fill_b[write_index];
  assign write_words        = words_b[write_index];
  assign write_chunk        = chunk_b[write_index];
  assign write_slot         = slot_base + 5'(FIRST_B) + 5'(write_index);

  always_ff @(posedge clk) begin
    if (!reset_n || start)
      write_index <= '0;
    else if (write_finish)
      write_index <= ring_next(write_index);
  end

  // VALID AND DONE FLAGS
  assign release_b = valid_b[head_b] & ((RELEASE_MASK & {done_b[2][head_b], done_b[1][head_b], done_b[0][head_b]}) == RELEASE_MASK);

  always_ff @(posedge clk) begin
    if (!reset_n || start) begin
      valid_a <= '0;
      valid_b <= '0;
      for (int c = 0; c < 3; c++)
        done_b[c] <= '0;
    end else begin
      for (int k = 0; k < RING; k++) begin
        if (reserve_a && tail_a == INDEX'(k))
          valid_a[k] <= 1'b1;
        else if (release_a && head_a == INDEX'(k))
          valid_a[k] <= 1'b0;

        if (reserve_b && tail_b == INDEX'(k))
          valid_b[k] <= 1'b1;
        else if (release_b && head_b == INDEX'(k))
          valid_b[k] <= 1'b0;

        for (int c = 0; c < 3; c++) begin
          if (reserve_b && tail_b == INDEX'(k))
            done_b[c][k] <= 1'b0;
          else if (consumer_finish[c] && consumer_entry[c] == INDEX'(k))
            done_b[c][k] <= 1'b1;
        end
      end
    end
  end

endmodule
