// Messages, settings and expected counts of the allreduce engine testbench.
`timescale 1ns/1ps
package allreduce_bench_pkg;
  import allreduce_bench_float_pkg::*;

  typedef logic [511:0] flit_t;

  localparam int CHUNK_FLITS = 32;
  localparam int NEVER = 32'h7FFF_FFFF;

  // COUNTERS
  localparam int RX_MISMATCH = 0;
  localparam int CREDIT_OVERFLOW = 1;
  localparam int DMA_MISMATCH = 2;
  localparam int STALE_RX = 3;
  localparam int STALE_CREDIT = 4;
  localparam int STALE_DMA = 5;
  localparam int COUNTERS = 6;

  // DATA KINDS
  localparam int DATA_NUMERIC = 0;
  localparam int DATA_RAW = 1;
  localparam int DATA_SPECIAL = 2;

  // REPORTING
  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40)
      $display("[%0.3f ns] ERROR %s", $realtime, text);
  endfunction

  function automatic void report_data_error(string where, flit_t got, flit_t expected, bit bf16);
    int          width;
    logic [31:0] got_element;
    logic [31:0] expected_element;
    width = bf16 ? 16 : 32;
    for (int i = 0; i < 512 / width; i++) begin
      got_element = bf16 ? 32'(got[16 * i +: 16]) : got[32 * i +: 32];
      expected_element = bf16 ? 32'(expected[16 * i +: 16]) : expected[32 * i +: 32];
      if (got_element != expected_element) begin
        report_error($sformatf("%s element %0d is %h, expected %h", where, i, got_element, expected_element));
        return;
      end
    end
  endfunction

  // DATA
  function automatic logic [31:0] random_element(int kind, bit bf16);
    logic [31:0] bits;
    bits = $urandom;
    if (kind == DATA_NUMERIC) begin
      bits[30:23] = 8'(112 + $urandom_range(0, 30));
      if ($urandom_range(0, 63) == 0)
        bits[30:23] = 8'($urandom_range(0, 2));
    end else if (kind == DATA_SPECIAL) begin
      case ($urandom_range(0, 9))
        0: bits[30:23] = 8'hFF;
        1: bits[30:0] = {8'hFF, 23'd0};
        2: bits[30:0] = 31'd0;
        3: bits[30:23] = 8'd0;
        4: bits[30:23] = 8'hFE;
        5: bits[30:23] = 8'(1 + $urandom_range(0, 1));
        default: bits[30:23] = 8'(112 + $urandom_range(0, 30));
      endcase
    end
    if (bf16)
      return {16'd0, bits[31:16]};
    return bits;
  endfunction

  function automatic flit_t random_flit(int kind, bit bf16);
    flit_t flit;
    if (bf16) begin
      for (int i = 0; i < 32; i++)
        flit[16*i +: 16] = 16'(random_element(kind, 1'b1));
    end else begin
      for (int i = 0; i < 16; i++)
        flit[32*i +: 32] = random_element(kind, 1'b0);
    end
    return flit;
  endfunction

  // MESSAGE
  class message_context;
    int    number;
    int    length;
    int    chunks;
    bit    bf16;
    bit    interior_tree;
    flit_t host[];
    flit_t child0[];
    flit_t child1[];
    flit_t broadcast[];
    flit_t sum[];

    function new(int message_number, int message_length, bit message_bf16, bit message_tree);
      number = message_number;
      length = message_length;
      bf16 = message_bf16;
      interior_tree = message_tree;
      chunks = (length + CHUNK_FLITS - 1) / CHUNK_FLITS;
      host = new[length];
      child0 = new[length];
      child1 = new[length];
      broadcast = new[length];
      sum = new[length];
    endfunction

    function int chunk_flits(int chunk);
      return (chunk == chunks - 1) ? length - CHUNK_FLITS * (chunks - 1) : CHUNK_FLITS;
    endfunction

    function bit is_interior(int chunk);
      return chunk[0] == interior_tree;
    endfunction

    function int tree_flits(bit tree);
      int total;
      total = 0;
      for (int c = int'(tree); c < chunks; c += 2)
        total += chunk_flits(c);
      return total;
    endfunction

    function int tree_chunks(bit tree);
      return (chunks > int'(tree)) ? (chunks - int'(tree) + 1) / 2 : 0;
    endfunction

    // Position in the stream of one tree's chunks, to flit of the message.
    function int stream_flit(bit tree, int position);
      return (int'(tree) + 2 * (position / CHUNK_FLITS)) * CHUNK_FLITS + position % CHUNK_FLITS;
    endfunction

    function void fill(int kind);
      for (int f = 0; f < length; f++) begin
        host[f] = random_flit(kind, bf16);
        child0[f] = random_flit(kind, bf16);
        child1[f] = random_flit(kind, bf16);
        broadcast[f] = random_flit(kind, bf16);
      end
      compute_sums();
    endfunction

    function void compute_sums();
      for (int f = 0; f < length; f++)
        if (is_interior(f / CHUNK_FLITS))
          sum[f] = sum_flit(child0[f], child1[f], host[f], bf16);
        else
          sum[f] = 'x;
    endfunction

    function logic [31:0] config_word();
      return 32'(bf16) | (32'(interior_tree) << 1) | (32'(number) << 4);
    endfunction
  endclass

  // TRANSMIT RECORD
  // Peers are numbered 0 child 0, 1 child 1, 2 parent of the interior tree, 3 parent of the leaf tree.
  class transmit_record;
    message_context message;
    int             position[4];
    int             sent[4];
    int             broadcast_accept[$];   // edge at which interior broadcast word j was accepted
    int             broadcast_grants[$];   // child 0 credits accepted up to that edge
    int             forward_appear[];      // edge at which forward word j to child 0 appeared
    int             sum_appear[$];         // edge at which each sum to the interior parent appeared
    int             bound_checked;
    int             credit_edge[2][$];     // edge at which each credit of child 0 and child 1 was accepted

    function new(message_context source);
      message = source;
      for (int p = 0; p < 4; p++) begin
        position[p] = 0;
        sent[p] = 0;
      end
      forward_appear = new[message.tree_flits(message.interior_tree)];
      foreach (forward_appear[j])
        forward_appear[j] = NEVER;
      bound_checked = 0;
    endfunction

    function bit peer_tree(int peer);
      return (peer == 3) ? !message.interior_tree : message.interior_tree;
    endfunction

    function int stream_length(int peer);
      return message.tree_flits(peer_tree(peer));
    endfunction

    function bit complete();
      for (int p = 0; p < 4; p++)
        if (position[p] != stream_length(p))
          return 0;
      return 1;
    endfunction
  endclass

  // SETTINGS
  int link_latency = 16;
  int credit_latency = 16;
  int broadcast_delay = 8;
  int child_window = 128;
  int parent_window = 128;
  int child_grant_min = 32;
  int child_grant_max = 32;
  int parent_grant_min = 32;
  int parent_grant_max = 32;
  bit pregrant = 0;
  int dma_request_ready_percent = 100;
  int dma_read_gap_percent = 0;
  int dma_read_latency_min = 2;
  int dma_read_latency_max = 6;
  bit dma_hold_stale = 0;
  int dma_write_ready_percent = 100;
  int dma_write_stall_after = -1;
  int dma_write_stall_cycles = 0;

  // SESSION
  // The testbench serves one message at a time. A new session discards the peers' state of the old one,
  // while items already in flight on the links and at the DMA are still delivered.
  message_context active = null;
  int  session = 0;
  bit  message_running = 0;
  bit  message_started = 0;
  bit  message_done = 0;
  int  messages_completed = 0;
  real done_time = 0.0;
  int  engine_epoch = 0;
  int  clock_edge = 0;
  int  last_activity_edge = 0;
  int  host_read_edge = -1000;   // last host operand flit accepted on dma_rd

  int  expected_count[COUNTERS];

  function automatic void clear_expected_counts();
    for (int i = 0; i < COUNTERS; i++)
      expected_count[i] = 0;
  endfunction

  function automatic string counter_name(int index);
    case (index)
      RX_MISMATCH: return "RX_MISMATCH";
      CREDIT_OVERFLOW: return "CREDIT_OVERFLOW";
      DMA_MISMATCH: return "DMA_MISMATCH";
      STALE_RX: return "STALE_RX";
      STALE_CREDIT: return "STALE_CREDIT";
      default: return "STALE_DMA";
    endcase
  endfunction

endpackage
