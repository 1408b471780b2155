// Two-flop synchronizer with a late first stage

package sync_meta;

  localparam int SYNC_MAX = 32;

  // every instance, in the order they enrolled, with its directed and plusarg holds
  int count;
  string names [SYNC_MAX];
  bit late [SYNC_MAX];
  bit forced [SYNC_MAX];
  int holds [SYNC_MAX];

  // chance in percent that a changed input is taken one edge late
  int percent;
  int unsigned state = 32'h2545_F491;

  function automatic int enroll(input string name);
    if (count >= SYNC_MAX) $fatal(1, "sync_meta: more than %0d synchronizers", SYNC_MAX);
    names[count] = name;
    count++;
    return count - 1;
  endfunction

  function automatic void seed(input int unsigned value);
    state = (value == 0) ? 32'h2545_F491 : value;
  endfunction

  function automatic bit draw();
    if (percent <= 0) return 1'b0;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return (state % 100) < percent;
  endfunction

  // Clear every directed and random hold, but not those of +meta_late
  function automatic void settle_all();
    percent = 0;
    for (int i = 0; i < SYNC_MAX; i++) late[i] = 1'b0;
  endfunction

endpackage

module sync_2ff
  import sync_meta::*;
#(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  logic [WIDTH-1:0] held;
  int index;
  string path;
  string leaf;
  string wanted;
  string token;
  int dot;

  // Enroll, and take +meta_late=NAME[,NAME] for a directed late first stage
  initial begin
    path = $sformatf("%m");
    dot = -1;
    for (int i = 0; i < path.len(); i++) if (path[i] == ".") dot = i;
    leaf = path.substr(dot + 1, path.len() - 1);
    index = enroll(path);
    if ($value$plusargs("meta_late=%s", wanted)) begin
      token = "";
      for (int i = 0; i <= wanted.len(); i++) begin
        if (i == wanted.len() || wanted[i] == ",") begin
          if (token == leaf || token == "all") forced[index] = 1'b1;
          token = "";
        end else begin
          token = {token, wanted.substr(i, i)};
        end
      end
    end
  end

  // A first stage that goes metastable resolves to the old value, and the
  // new value is then taken at the next edge. Hold a bit for one edge at most,
  // so that the latency stays within the crossing's bound of one period.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
      held <= '0;
    end else begin
      sync_stage2 <= sync_stage1;
      for (int b = 0; b < WIDTH; b++) begin
        if (d[b] !== sync_stage1[b] && !held[b] && (late[index] || forced[index] || draw())) begin
          held[b] <= 1'b1;
          holds[index] = holds[index] + 1;
        end else begin
          sync_stage1[b] <= d[b];
          held[b] <= 1'b0;
        end
      end
    end
  end

  assign q = sync_stage2;

endmodule
