// AHB-Lite slave and core bridge

module ahb_bridge
  import hawfinch_pkg::*;
(
  // AHB-Lite, hclk
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // register bank, clk_core
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        reg_request,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WDATA,
    BUS_REQUEST,
    BUS_WAIT,
    BUS_CHECK,
    BUS_ERROR1,
    BUS_ERROR2
  } bus_state_t;

  typedef enum logic [2:0] {
    CORE_DOWN,
    CORE_IDLE,
    CORE_EXEC,
    CORE_LATCH,
    CORE_ACK
  } core_state_t;

  // Settling times in cycles, see the comments where they are used
  localparam int ACK_SETTLE = 7;
  localparam int DOWN_HOLD = 20;

  bus_state_t  bus_state;
  core_state_t core_state;

  // hclk side
  logic        accept;
  logic        word_access;
  logic        mapped;
  logic        request;
  logic [1:0]  request_history;
  logic        core_down_h;
  logic        down_ack;
  logic        ack_h;
  logic [2:0]  ack_settle;
  logic [1:0]  check_count;
  logic        ack_clear;
  logic        raise;
  logic        launch_read;
  logic        launch_held;
  logic [11:0] next_addr;
  logic        next_write;
  logic [31:0] next_wdata;
  logic [11:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;

  // core side
  logic        core_down;
  logic        core_ack;
  logic        request_core;
  logic        down_seen;
  logic [4:0]  down_hold;
  logic [31:0] core_rdata;

  // Decode the address phase
  assign accept = hsel && htrans[1] && hready;
  assign word_access = (hsize == 3'd2) && (haddr[1:0] == 2'b00);
  assign mapped = (haddr <= REG_BIST_RESULT)
                || ((haddr >= REG_HYP_BASE) && (haddr < REG_HYP_BASE + 12'(8 * NUM_HYP_ALL)));

  // Synchronize the core side's state
  sync_2ff u_core_down_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_down),
    .q(core_down_h)
  );

  sync_2ff u_ack_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_ack),
    .q(ack_h)
  );

  // Trust the acknowledge only some cycles after a reset of the bus side.
  // That reset clears the synchronizer and the request, but a request that
  // was already crossing can still be executed and acknowledged, and this
  // acknowledge must be seen before the next request is raised.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ack_settle <= '0;
    end else if (ack_settle != 3'(ACK_SETTLE)) begin
      ack_settle <= ack_settle + 3'd1;
    end
  end

  assign ack_clear = (ack_settle == 3'(ACK_SETTLE)) && !ack_h;
  assign raise = ack_clear && !request && !core_down_h && !down_ack;

  // Tell the core side that its reset has been seen, once the request has
  // been low for three cycles, so that the core side sees the request fall
  // long before this rise
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      request_history <= '0;
      down_ack <= 1'b0;
    end else begin
      request_history <= {request_history[0], request};
      down_ack <= core_down_h && !request && (request_history == 2'b00);
    end
  end

  // Serve the bus
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_state <= BUS_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      request <= 1'b0;
      check_count <= '0;
      next_addr <= '0;
      next_write <= 1'b0;
      next_wdata <= '0;
    end else begin
      case (bus_state)
        BUS_IDLE, BUS_ERROR2: begin
          hreadyout <= 1'b1;
          hresp <= 1'b0;
          bus_state <= BUS_IDLE;
          if (accept) begin
            if (!word_access || !mapped) begin
              hreadyout <= 1'b0;
              hresp <= 1'b1;
              bus_state <= BUS_ERROR1;
            end else if (haddr == REG_ID) begin
              hrdata <= ID_VALUE;
            end else if (core_down_h) begin
              hreadyout <= 1'b0;
              hresp <= 1'b1;
              bus_state <= BUS_ERROR1;
            end else begin
              next_addr <= haddr;
              next_write <= hwrite;
              hreadyout <= 1'b0;
              if (hwrite) begin
                bus_state <= BUS_WDATA;
              end else if (raise) begin
                request <= 1'b1;
                bus_state <= BUS_WAIT;
              end else begin
                bus_state <= BUS_REQUEST;
              end
            end
          end
        end
        BUS_WDATA: begin
          next_wdata <= hwdata;
          if (core_down_h) begin
            hresp <= 1'b1;
            bus_state <= BUS_ERROR1;
          end else if (raise) begin
            request <= 1'b1;
            bus_state <= BUS_WAIT;
          end else begin
            bus_state <= BUS_REQUEST;
          end
        end
        BUS_REQUEST: begin
          // Wait for the previous handshake to return to zero
          if (core_down_h) begin
            hresp <= 1'b1;
            bus_state <= BUS_ERROR1;
          end else if (raise) begin
            request <= 1'b1;
            bus_state <= BUS_WAIT;
          end
        end
        BUS_WAIT: begin
          if (core_down_h) begin
            request <= 1'b0;
            hresp <= 1'b1;
            bus_state <= BUS_ERROR1;
          end else if (ack_h) begin
            request <= 1'b0;
            hrdata <= core_rdata;
            check_count <= '0;
            bus_state <= BUS_CHECK;
          end
        end
        BUS_CHECK: begin
          // A core reset clears the read data and the acknowledge, but an
          // acknowledge already in its synchronizer arrives ahead of the
          // reset's own. Hold the response until a reset that asserted
          // before the data was taken has passed u_core_down_sync, which
          // takes up to four cycles with a wire of one hclk period and a
          // first stage that resolves late.
          if (core_down_h) begin
            hresp <= 1'b1;
            bus_state <= BUS_ERROR1;
          end else if (check_count == 2'd3) begin
            hreadyout <= 1'b1;
            bus_state <= BUS_IDLE;
          end else begin
            check_count <= check_count + 2'd1;
          end
        end
        BUS_ERROR1: begin
          hreadyout <= 1'b1;
          hresp <= 1'b1;
          bus_state <= BUS_ERROR2;
        end
        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // Load the transfer as its request rises, and hold it until the next one.
  // These registers have no reset, so that a reset of the bus side never
  // changes a transfer that the core side may be taking.
  assign launch_read = ((bus_state == BUS_IDLE) || (bus_state == BUS_ERROR2)) && accept && word_access
                       && mapped && (haddr != REG_ID) && !hwrite && raise;
  assign launch_held = ((bus_state == BUS_WDATA) || (bus_state == BUS_REQUEST)) && raise;

  always_ff @(posedge hclk) begin
    if (launch_read) begin
      bus_addr <= haddr;
      bus_write <= 1'b0;
    end else if (launch_held) begin
      bus_addr <= next_addr;
      bus_write <= next_write;
      bus_wdata <= (bus_state == BUS_WDATA) ? hwdata : next_wdata;
    end
  end

  // Synchronize the bus side's request
  sync_2ff u_request_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_core)
  );

  // Return the bus side's acknowledge of the core's reset
  sync_2ff u_down_seen_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(down_ack),
    .q(down_seen)
  );

  // Execute on the core side
  // After a core reset the bridge stays down until the bus side has seen it
  // and has held its request low for three cycles, so a request that the bus
  // side ends with ERROR never executes, however short the reset. DOWN_HOLD
  // cycles pass first, longer than the bus side takes to see the reset, so
  // that an acknowledge left from an earlier reset is not taken for this one.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_DOWN;
      core_down <= 1'b1;
      down_hold <= '0;
      core_ack <= 1'b0;
      core_rdata <= '0;
      reg_request <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_request <= 1'b0;
      case (core_state)
        CORE_DOWN: begin
          if (down_hold != 5'(DOWN_HOLD)) begin
            down_hold <= down_hold + 5'd1;
          end else if (down_seen && !request_core) begin
            core_down <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_core) begin
            reg_request <= 1'b1;
            reg_write <= bus_write;
            reg_addr <= bus_addr;
            reg_wdata <= bus_wdata;
            core_state <= CORE_EXEC;
          end
        end
        CORE_EXEC: begin
          core_state <= CORE_LATCH;
        end
        CORE_LATCH: begin
          core_rdata <= reg_rdata;
          core_ack <= 1'b1;
          core_state <= CORE_ACK;
        end
        CORE_ACK: begin
          if (!request_core) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

endmodule
