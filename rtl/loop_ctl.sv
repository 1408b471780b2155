// Two-axis steering loop

module loop_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  // centroid
  input  logic        centroid_done,
  input  logic        centroid_valid,
  input  logic [10:0] cx,
  input  logic [10:0] cy,
  input  logic        result_miss,

  // settings
  input  logic        loop_enable,
  input  logic        win_auto,
  input  logic [7:0]  kp,
  input  logic [7:0]  ki,
  input  logic        gain_write,
  input  logic [4:0]  win_x,
  input  logic [4:0]  win_y,

  // window move
  output logic        win_move,
  output logic [4:0]  win_x_next,
  output logic [4:0]  win_y_next,

  // steering and status
  output logic        steer_valid,
  output logic [15:0] steer_x,
  output logic [15:0] steer_y,
  output logic        stat_lock,
  output logic        done
);

  localparam logic [11:0] CENTRE = 12'd896;
  localparam logic [4:0] WIN_LAST = 5'd24;
  localparam logic signed [23:0] INTEGRAL_MAX = 24'sh7FFFFF;
  localparam logic signed [23:0] INTEGRAL_MIN = -24'sh800000;

  logic [3:0]          step;
  logic signed [11:0]  error_x;
  logic signed [11:0]  error_y;
  logic signed [23:0]  integral_x;
  logic signed [23:0]  integral_y;
  logic signed [23:0]  integral_x_next;
  logic signed [23:0]  integral_y_next;
  logic signed [24:0]  integral_x_sum;
  logic signed [24:0]  integral_y_sum;
  logic [7:0]          multiplier_gain;
  logic signed [23:0]  multiplier_operand;
  logic signed [20:0]  partial_high;
  logic [19:0]         partial_low;
  logic signed [32:0]  product;
  logic signed [32:0]  term;
  logic signed [33:0]  sum;
  logic signed [15:0]  steer_x_next;
  logic signed [15:0]  sum_steer;

  function automatic logic signed [23:0] clamp_integral(input logic signed [24:0] value);
    if (value > 25'(INTEGRAL_MAX)) begin
      return INTEGRAL_MAX;
    end else if (value < 25'(INTEGRAL_MIN)) begin
      return INTEGRAL_MIN;
    end
    return value[23:0];
  endfunction

  function automatic logic signed [15:0] clamp_steer(input logic signed [33:0] value);
    logic signed [25:0] scaled;
    scaled = 26'(value >>> 8);
    if (scaled > 26'sd32767) begin
      return 16'sh7FFF;
    end else if (scaled < -26'sd32768) begin
      return 16'sh8000;
    end
    return scaled[15:0];
  endfunction

  function automatic logic [4:0] move_origin(input logic [4:0] origin, input logic signed [11:0] error);
    if ((error >= 12'sd256) && (origin < WIN_LAST)) begin
      return origin + 5'd1;
    end else if ((error <= -12'sd256) && (origin > 5'd0)) begin
      return origin - 5'd1;
    end
    return origin;
  endfunction

  assign integral_x_sum = 25'(integral_x) + 25'(error_x);
  assign integral_y_sum = 25'(integral_y) + 25'(error_y);
  assign sum_steer = clamp_steer(sum);

  // Multiply in two stages, shared by both axes and both gains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low <= '0;
      product <= '0;
    end else begin
      partial_high <= signed'({1'b0, multiplier_gain}) * signed'(multiplier_operand[23:12]);
      partial_low <= multiplier_gain * multiplier_operand[11:0];
      product <= (33'(partial_high) <<< 12) + 33'(partial_low);
    end
  end

  // Step the loop, x then y
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      error_x <= '0;
      error_y <= '0;
      multiplier_gain <= '0;
      multiplier_operand <= '0;
      term <= '0;
      sum <= '0;
      steer_x_next <= '0;
      steer_x <= '0;
      steer_y <= '0;
      steer_valid <= 1'b0;
      win_move <= 1'b0;
      win_x_next <= '0;
      win_y_next <= '0;
      done <= 1'b0;
    end else begin
      steer_valid <= 1'b0;
      win_move <= 1'b0;
      done <= 1'b0;
      if (abort) begin
        step <= '0;
      end else begin
        case (step)
          4'd0: begin
            if (centroid_done) begin
              error_x <= signed'({1'b0, cx}) - signed'(CENTRE);
              error_y <= signed'({1'b0, cy}) - signed'(CENTRE);
              if (centroid_valid && loop_enable) begin
                step <= 4'd1;
              end else begin
                done <= 1'b1;
              end
            end
          end
          4'd1: begin
            multiplier_gain <= kp;
            multiplier_operand <= 24'(error_x);
            step <= 4'd2;
          end
          4'd2: begin
            multiplier_gain <= ki;
            multiplier_operand <= integral_x_next;
            step <= 4'd3;
          end
          4'd3: begin
            multiplier_gain <= kp;
            multiplier_operand <= 24'(error_y);
            step <= 4'd4;
          end
          4'd4: begin
            term <= product;
            multiplier_gain <= ki;
            multiplier_operand <= integral_y_next;
            step <= 4'd5;
          end
          4'd5: begin
            sum <= 34'(term) + 34'(product);
            step <= 4'd6;
          end
          4'd6: begin
            steer_x_next <= sum_steer;
            term <= product;
            step <= 4'd7;
          end
          4'd7: begin
            sum <= 34'(term) + 34'(product);
            step <= 4'd8;
          end
          4'd8: begin
            steer_x <= steer_x_next;
            steer_y <= sum_steer;
            steer_valid <= 1'b1;
            win_move <= win_auto;
            win_x_next <= move_origin(win_x, error_x);
            win_y_next <= move_origin(win_y, error_y);
            done <= 1'b1;
            step <= '0;
          end
          default: begin
            step <= '0;
          end
        endcase
      end
    end
  end

  // Integrate, a gain write clears
  // The sums are kept aside until the steering word goes out, so that an
  // aborted step leaves the integrators as they were.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_x <= '0;
      integral_y <= '0;
      integral_x_next <= '0;
      integral_y_next <= '0;
    end else if (gain_write) begin
      integral_x <= '0;
      integral_y <= '0;
      integral_x_next <= '0;
      integral_y_next <= '0;
    end else if (!abort && (step == 4'd1)) begin
      integral_x_next <= clamp_integral(integral_x_sum);
      integral_y_next <= clamp_integral(integral_y_sum);
    end else if (!abort && (step == 4'd8)) begin
      integral_x <= integral_x_next;
      integral_y <= integral_y_next;
    end
  end

  // Follow the last result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_lock <= 1'b0;
    end else if (result_miss) begin
      stat_lock <= 1'b0;
    end else if (centroid_done && (step == 4'd0) && !abort) begin
      stat_lock <= centroid_valid;
    end
  end

endmodule
