// ============================================================================
// report_queue.sv - 128-report queue to the random-access handler
// ============================================================================

module report_queue
  import ashtabula_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_enable,
  input  logic        scan_en,
  input  logic        report_valid,
  input  logic [63:0] report_word,
  output logic [63:0] rpt_data,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        drop_event
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // The queue holds DEPTH reports, counting the two prefetch registers, so
  // the macro never has to take a write while it is full. A report that is
  // written into an empty queue reaches rpt_valid three cycles later.
  localparam int DEPTH     = 128;
  localparam int POINTER_W = 8;

  // ==========================================================================
  // Occupancy
  // ==========================================================================
  logic                 transfer;
  logic                 full;
  logic                 write_request;
  logic                 read_request;
  logic                 read_pending;
  logic                 output_valid;
  logic                 second_valid;
  logic [POINTER_W-1:0] held_count;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [1:0]           prefetch_count;

  // No report leaves while the port is disabled by its reset
  assign transfer       = output_valid && rpt_ready && port_enable;
  assign full           = held_count == POINTER_W'(DEPTH);
  assign write_request  = report_valid && !full;
  assign prefetch_count = 2'(output_valid) + 2'(second_valid) + 2'(read_pending);

  // Writes go first, and a read is issued only while a prefetch register is
  // sure to be free when its data comes out of the macro.
  assign read_request   = !write_request && write_pointer != read_pointer && prefetch_count < 2'd2;

  // rpt_ready arrives late in the cycle, so it only selects between two
  // counts formed without it.
  logic [POINTER_W-1:0] count_after_write;

  assign count_after_write = held_count + POINTER_W'(write_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (transfer) begin
      held_count <= count_after_write - POINTER_W'(1);
    end else begin
      held_count <= count_after_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      read_pending  <= 1'b0;
      drop_event    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(write_request);
      read_pointer  <= read_pointer + POINTER_W'(read_request);
      read_pending  <= read_request;
      drop_event    <= report_valid && full;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  logic [63:0] read_data;

  sram_128x64 memory (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (write_request || read_request),
    .write      (write_request),
    .address    (write_request ? write_pointer[6:0] : read_pointer[6:0]),
    .write_data (report_word),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Prefetch registers
  // ==========================================================================
  // The output register holds the oldest report, the second register the
  // next one.
  logic [63:0] second_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      second_valid <= 1'b0;
    end else if (transfer || !output_valid) begin
      output_valid <= second_valid || read_pending;
      second_valid <= second_valid && read_pending;
    end else if (read_pending) begin
      second_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer || !output_valid) begin
      rpt_data <= second_valid ? second_data : read_data;
    end
    if (read_pending) begin
      second_data <= read_data;
    end
  end

  assign rpt_valid = output_valid && port_enable;

endmodule
