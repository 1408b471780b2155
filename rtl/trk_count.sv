// Tracking pixel counters

module trk_count
  import hawfinch_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    enable,
  input  logic [23:0]             frame_length,

  // events from the window filter
  input  logic                    event_valid,
  input  logic [PIXEL_BITS-1:0]   event_pixel,
  output logic                    counting,
  output logic                    filter_hold,

  // frame close
  output logic                    stat_frame,
  output logic                    row_valid,
  output logic [8*COUNT_BITS-1:0] row_counts
);

  localparam int NUM_PIXEL = 64;
  localparam int FRAME_MIN = 256;

  // The last event before the close is written two cycles after it leaves
  // the filter, so rows start in step 2 and the filter is held until the
  // eighth row has been shifted out.
  localparam logic [3:0] ROW_FIRST = 4'd2;
  localparam logic [3:0] ROW_LAST = 4'd9;
  localparam logic [3:0] HOLD_LAST = 4'd10;

  logic [COUNT_BITS-1:0] pixel_count [NUM_PIXEL];
  logic                  enable_q;
  logic [23:0]           frame_last;
  logic [23:0]           frame_timer;
  logic                  frame_close;
  logic [3:0]            handoff_step;
  logic                  flushing;
  logic                  shift_rows;
  logic                  update_valid;
  logic [PIXEL_BITS-1:0] update_pixel;
  logic [COUNT_BITS-1:0] update_value;
  logic [COUNT_BITS-1:0] write_value;

  // Time the frame
  assign frame_last = (frame_length < 24'(FRAME_MIN)) ? 24'(FRAME_MIN - 1) : frame_length - 24'd1;
  assign frame_close = enable && (frame_timer >= frame_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_timer <= '0;
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
      if (!enable || frame_close) begin
        frame_timer <= '0;
      end else begin
        frame_timer <= frame_timer + 24'd1;
      end
    end
  end

  // Hand the counts over a row a cycle, or flush them when tracking starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_frame <= 1'b0;
      filter_hold <= 1'b0;
      handoff_step <= '0;
      flushing <= 1'b0;
      shift_rows <= 1'b0;
      row_valid <= 1'b0;
    end else if (!enable && (flushing || (handoff_step == '0))) begin
      stat_frame <= 1'b0;
      filter_hold <= 1'b0;
      handoff_step <= '0;
      flushing <= 1'b0;
      shift_rows <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      // Finish the rows of a closed frame when tracking ends, because the
      // centroid unit has already started on it
      stat_frame <= frame_close;
      if (frame_close || (enable && !enable_q)) begin
        filter_hold <= 1'b1;
        flushing <= !enable_q;
        handoff_step <= 4'd1;
      end else if (handoff_step == HOLD_LAST) begin
        filter_hold <= 1'b0;
        flushing <= 1'b0;
        handoff_step <= '0;
      end else if (handoff_step != '0) begin
        handoff_step <= handoff_step + 4'd1;
      end
      shift_rows <= (handoff_step >= ROW_FIRST) && (handoff_step <= ROW_LAST);
      row_valid <= (handoff_step >= ROW_FIRST) && (handoff_step <= ROW_LAST) && !flushing;
    end
  end

  // Read the count of the event's pixel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_pixel <= '0;
      update_value <= '0;
    end else begin
      update_valid <= event_valid;
      update_pixel <= event_pixel;
      update_value <= pixel_count[event_pixel];
    end
  end

  // Increment, stopping at the top
  assign write_value = (update_value == '1) ? update_value : update_value + 1'b1;

  // Write back or shift rows down
  for (genvar pixel = 0; pixel < NUM_PIXEL; pixel++) begin : g_pixel
    logic [COUNT_BITS-1:0] shift_in;

    if (pixel < NUM_PIXEL - 8) begin : g_next
      assign shift_in = pixel_count[pixel + 8];
    end else begin : g_last
      assign shift_in = '0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pixel_count[pixel] <= '0;
      end else if (shift_rows) begin
        pixel_count[pixel] <= shift_in;
      end else if (update_valid && (update_pixel == PIXEL_BITS'(pixel))) begin
        pixel_count[pixel] <= write_value;
      end
    end
  end

  // Take events from the cycle after the start, when the flush already holds the filter
  assign counting = enable_q;

  for (genvar column = 0; column < 8; column++) begin : g_row
    assign row_counts[column*COUNT_BITS +: COUNT_BITS] = pixel_count[column];
  end

endmodule
