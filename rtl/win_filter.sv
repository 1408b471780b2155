// Window filter

module win_filter
  import hawfinch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // FIFO read register
  input  logic                  read_valid,
  input  logic [31:0]           read_data,
  output logic                  read_pop,

  // window and routing
  input  logic [4:0]            win_x,
  input  logic [4:0]            win_y,
  input  logic                  hold,
  input  logic                  fold_enable,
  input  logic                  track_enable,
  input  logic                  count_clear,

  // passed events
  output logic                  event_fold,
  output logic                  event_track,
  output logic [PIXEL_BITS-1:0] event_pixel,
  output logic [TIME_BITS-1:0]  event_time,

  // counters
  output logic [23:0]           count_out,
  output logic [23:0]           count_turn,
  output logic [23:0]           count_fold
);

  localparam int PARK_DEPTH = 4;

  logic [31:0] park_data [PARK_DEPTH];
  logic [2:0]  park_count;
  logic [2:0]  park_keep;
  logic        park_valid;
  logic        park_in;
  logic        head_in;
  logic        pass_park;
  logic        drain_park;
  logic        park_take;
  logic        pass_head;
  logic        drain_head;
  logic        park_head;
  logic [31:0] pass_data;
  logic [5:0]  column_offset;
  logic [5:0]  row_offset;
  logic        gate_closed;
  logic        event_pass;
  logic        event_drain;
  logic        passed_out;
  logic        passed_turn;
  logic        passed_fold;

  // Test an event word against the window
  function automatic logic window_hit(input logic [31:0] word, input logic [4:0] x, input logic [4:0] y);
    logic [5:0] column;
    logic [5:0] row;
    column = {1'b0, word[26:22]} - {1'b0, x};
    row = {1'b0, word[31:27]} - {1'b0, y};
    return (column[5:3] == 3'd0) && (row[5:3] == 3'd0);
  endfunction

  assign park_valid = (park_count != '0);
  assign park_in = window_hit(park_data[0], win_x, win_y);
  assign head_in = window_hit(read_data, win_x, win_y);

  // Pass one in-window event every two cycles at most. The FIFO is read
  // every cycle: in-window events that meet a closed gate wait in a park
  // queue of four, in order, so that runs of out-of-window events behind
  // them cost no pass. The oldest parked event is tested again when it
  // passes, against the window of that cycle, as an event waiting in the
  // FIFO would be; one that has left the window is dropped and counted
  // out. In-window events pass in the order of the FIFO.
  assign pass_park = !hold && park_valid && park_in && !gate_closed;
  assign drain_park = !hold && park_valid && !park_in;
  assign park_take = pass_park || drain_park;
  assign pass_head = !hold && read_valid && head_in && !park_valid && !gate_closed;
  assign drain_head = !hold && read_valid && !head_in && !drain_park;
  assign park_head = !hold && read_valid && head_in && !pass_head
                     && ((park_count != 3'(PARK_DEPTH)) || park_take);
  assign read_pop = pass_head || drain_head || park_head;
  assign event_pass = pass_park || pass_head;
  assign event_drain = drain_park || drain_head;
  assign pass_data = park_valid ? park_data[0] : read_data;
  assign park_keep = park_count - 3'(park_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_closed <= 1'b0;
      park_count <= '0;
      for (int entry = 0; entry < PARK_DEPTH; entry++) begin
        park_data[entry] <= '0;
      end
    end else begin
      gate_closed <= event_pass;
      park_count <= park_keep + 3'(park_head);
      for (int entry = 0; entry < PARK_DEPTH; entry++) begin
        if (park_head && (park_keep == 3'(entry))) begin
          park_data[entry] <= read_data;
        end else if (park_take && (entry < PARK_DEPTH - 1)) begin
          park_data[entry] <= park_data[entry + 1];
        end
      end
    end
  end

  // Window offsets of the passed event
  assign column_offset = {1'b0, pass_data[26:22]} - {1'b0, win_x};
  assign row_offset = {1'b0, pass_data[31:27]} - {1'b0, win_y};

  // Route passed events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_fold <= 1'b0;
      event_track <= 1'b0;
      event_pixel <= '0;
      event_time <= '0;
      passed_out <= 1'b0;
      passed_turn <= 1'b0;
      passed_fold <= 1'b0;
    end else begin
      event_fold <= event_pass && fold_enable;
      event_track <= event_pass && !fold_enable && track_enable;
      event_pixel <= {row_offset[2:0], column_offset[2:0]};
      event_time <= pass_data[TIME_BITS-1:0];
      passed_out <= event_drain;
      passed_turn <= event_pass && !fold_enable && !track_enable;
      passed_fold <= event_pass && (fold_enable || track_enable);
    end
  end

  // Count outcomes, clear has priority
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_out <= '0;
      count_turn <= '0;
      count_fold <= '0;
    end else if (count_clear) begin
      count_out <= '0;
      count_turn <= '0;
      count_fold <= '0;
    end else begin
      if (passed_out && (count_out != 24'hFFFFFF)) begin
        count_out <= count_out + 24'd1;
      end
      if (passed_turn && (count_turn != 24'hFFFFFF)) begin
        count_turn <= count_turn + 24'd1;
      end
      if (passed_fold && (count_fold != 24'hFFFFFF)) begin
        count_fold <= count_fold + 24'd1;
      end
    end
  end

endmodule
