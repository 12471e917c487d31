// AHB-Lite slave holding the engine's control and status registers on the fabric clock.
module ahb_register_slave (
  input  logic             fclk,
  input  logic             fabric_reset_n,

  // AHB-LITE
  input  logic             ahb_hsel,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic             ahb_hreadyout,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hresp,
  output logic             ahb_irq,

  // START AND CONFIGURATION
  input  logic             engine_in_reset,
  input  logic             start_pending_next,
  output logic             start,
  output logic             format_bf16,
  output logic             interior_tree,
  output logic [3:0]       message,
  output logic [20:0]      length,

  // STATUS
  input  logic             status_busy,
  input  logic [6:0][15:0] status_count,
  input  logic [7:0]       event_set
);

  localparam logic [9:0]  ADDRESS_ID                    = 10'h000;
  localparam logic [9:0]  ADDRESS_CONTROL               = 10'h001;
  localparam logic [9:0]  ADDRESS_CONFIG                = 10'h002;
  localparam logic [9:0]  ADDRESS_LENGTH                = 10'h003;
  localparam logic [9:0]  ADDRESS_STATUS                = 10'h004;
  localparam logic [9:0]  ADDRESS_EVENTS                = 10'h005;
  localparam logic [9:0]  ADDRESS_IRQ_ENABLE            = 10'h006;
  localparam logic [9:0]  ADDRESS_COUNT_RX_MISMATCH     = 10'h008;
  localparam logic [9:0]  ADDRESS_COUNT_CREDIT_OVERFLOW = 10'h009;
  localparam logic [9:0]  ADDRESS_COUNT_DMA_MISMATCH    = 10'h00A;
  localparam logic [9:0]  ADDRESS_COUNT_STALE_RX        = 10'h00B;
  localparam logic [9:0]  ADDRESS_COUNT_STALE_CREDIT    = 10'h00C;
  localparam logic [9:0]  ADDRESS_COUNT_STALE_DMA       = 10'h00D;
  localparam logic [9:0]  ADDRESS_COUNT_DONE            = 10'h00E;
  localparam logic [31:0] IDENTIFICATION                = 32'h4152_0001;

  logic        transfer;
  logic [9:0]  word;
  logic        start_refused;
  logic        write_error;
  logic        write_accepted;
  logic        write_control;     // data phase of an accepted write, by target
  logic        write_config;
  logic        write_length;
  logic        write_events;
  logic        write_irq_enable;
  logic        format_bf16_next;
  logic        interior_tree_next;
  logic [3:0]  message_next;
  logic [20:0] length_next;
  logic [7:0]  events;
  logic [7:0]  events_next;
  logic [7:0]  irq_enable;
  logic [7:0]  irq_enable_next;
  logic [31:0] read_data;
  logic        hreadyout_register;

  // ADDRESS PHASE
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[11:2];

  // The response must be known at the address phase, so every write to CONTROL counts as a start attempt
  assign start_refused = start_pending_next | engine_in_reset | (length_next == '0);

  always_comb begin
    write_error = 1'b0;
    if (transfer && ahb_hwrite) begin
      case (word)
        ADDRESS_CONTROL: write_error = start_refused;
        ADDRESS_CONFIG:  write_error = start_pending_next;
        ADDRESS_LENGTH:  write_error = start_pending_next;
        default:         write_error = 1'b0;
      endcase
    end
  end

  assign write_accepted = transfer & ahb_hwrite & !write_error;

  always_ff @(posedge fclk) begin
    if (!fabric_reset_n) begin
      write_control <= 1'b0;
      write_config <= 1'b0;
      write_length <= 1'b0;
      write_events <= 1'b0;
      write_irq_enable <= 1'b0;
    end else begin
      write_control <= write_accepted & (word == ADDRESS_CONTROL);
      write_config <= write_accepted & (word == ADDRESS_CONFIG);
      write_length <= write_accepted & (word == ADDRESS_LENGTH);
      write_events <= write_accepted & (word == ADDRESS_EVENTS);
      write_irq_enable <= write_accepted & (word == ADDRESS_IRQ_ENABLE);
    end
  end

  // WRITES AT THE END OF THE DATA PHASE
  assign start = write_control & ahb_hwdata[0];
  assign format_bf16_next = write_config ? ahb_hwdata[0] : format_bf16;
  assign interior_tree_next = write_config ? ahb_hwdata[1] : interior_tree;
  assign message_next = write_config ? ahb_hwdata[7:4] : message;
  assign length_next = write_length ? ahb_hwdata[20:0] : length;
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[7:0] : irq_enable;

  // A new event wins over a clearing write in the same cycle
  assign events_next = (events & ~({8{write_events}} & ahb_hwdata[7:0])) | event_set;

  always_ff @(posedge fclk) begin
    if (!fabric_reset_n) begin
      format_bf16 <= 1'b0;
      interior_tree <= 1'b0;
      message <= '0;
      length <= '0;
      irq_enable <= '0;
      events <= '0;
    end else begin
      format_bf16 <= format_bf16_next;
      interior_tree <= interior_tree_next;
      message <= message_next;
      length <= length_next;
      irq_enable <= irq_enable_next;
      events <= events_next;
    end
  end

  // READ DATA
  // Values after this edge, so that a read right behind a write returns the new value
  always_comb begin
    read_data = '0;
    case (word)
      ADDRESS_ID:                    read_data = IDENTIFICATION;
      ADDRESS_CONTROL:               read_data[0] = start_pending_next;
      ADDRESS_CONFIG:                read_data[7:0] = {message_next, 2'b00, interior_tree_next, format_bf16_next};
      ADDRESS_LENGTH:                read_data[20:0] = length_next;
      ADDRESS_STATUS:                read_data[1:0] = {engine_in_reset, status_busy};
      ADDRESS_EVENTS:                read_data[7:0] = events_next;
      ADDRESS_IRQ_ENABLE:            read_data[7:0] = irq_enable_next;
      ADDRESS_COUNT_RX_MISMATCH:     read_data[15:0] = status_count[1];
      ADDRESS_COUNT_CREDIT_OVERFLOW: read_data[15:0] = status_count[2];
      ADDRESS_COUNT_DMA_MISMATCH:    read_data[15:0] = status_count[3];
      ADDRESS_COUNT_STALE_RX:        read_data[15:0] = status_count[4];
      ADDRESS_COUNT_STALE_CREDIT:    read_data[15:0] = status_count[5];
      ADDRESS_COUNT_STALE_DMA:       read_data[15:0] = status_count[6];
      ADDRESS_COUNT_DONE:            read_data[15:0] = status_count[0];
      default:                       read_data = '0;
    endcase
  end

  // RESPONSE
  // An error holds hreadyout low for one cycle with hresp high, then completes with hresp still high
  always_ff @(posedge fclk) begin
    if (!fabric_reset_n) begin
      hreadyout_register <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      ahb_irq <= 1'b0;
    end else begin
      hreadyout_register <= !write_error;
      ahb_hresp <= write_error | !hreadyout_register;
      if (transfer && !ahb_hwrite) begin
        ahb_hrdata <= read_data;
      end
      ahb_irq <= |(events_next & irq_enable_next);
    end
  end

  // Low from the first edge of the fabric reset
  assign ahb_hreadyout = hreadyout_register & fabric_reset_n;

endmodule
