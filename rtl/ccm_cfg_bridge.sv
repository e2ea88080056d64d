// =====================================================================
// ccm_cfg_bridge.sv
// Register-port crossing from cfg_clk to core_clk
// =====================================================================

module ccm_cfg_bridge (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  input  logic        clk,
  input  logic        rst,
  output logic        acc_valid,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_rvalid,
  input  logic [31:0] acc_rdata
);

  // =====================================================================
  // Front end (cfg_clk)
  // =====================================================================

  typedef enum logic [1:0] {
    WAKE0,
    WAKE1,
    IDLE,
    WAIT
  } front_state_t;

  front_state_t front_state;
  logic         req_level;
  logic         held_we;
  logic [15:0]  held_addr;
  logic [31:0]  held_wdata;
  logic         ack_level;
  logic         ack_seen;
  logic [31:0]  read_hold;

  ccm_sync u_ack_sync (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .d  (ack_level),
    .q  (ack_seen)
  );

  // A request is new when the acknowledge of the one before is down and
  // it is not the reg_ack cycle, in which the requester may still hold the
  // access just completed (interface 4.1). A core reset can clear the
  // acknowledge level before that cycle, so ack_seen alone does not tell
  // the two apart. No capture is made in reset.
  logic capture;

  assign capture = !cfg_rst && front_state == IDLE && reg_req && !ack_seen && !reg_ack;

  // The synchronizer restarts from zero, so two cycles pass after reset
  // before a low acknowledge can be trusted.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      front_state <= WAKE0;
      req_level   <= 1'b0;
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      reg_ack <= 1'b0;
      case (front_state)
        WAKE0: front_state <= WAKE1;
        WAKE1: front_state <= IDLE;
        IDLE: begin
          if (capture) begin
            req_level   <= 1'b1;
            front_state <= WAIT;
          end
        end
        WAIT: begin
          // Read hold is stable while the acknowledge is up
          if (ack_seen) begin
            reg_rdata   <= read_hold;
            reg_ack     <= 1'b1;
            req_level   <= 1'b0;
            front_state <= IDLE;
          end
        end
        default: front_state <= WAKE0;
      endcase
    end
  end

  // The held request fields change only at a capture, and no reset
  // touches them: a configuration reset may meet a request that the core's
  // synchronizer has already taken, and the core's access follows two core
  // edges later. A capture comes only after the acknowledge of the request
  // before has been seen low, that is after the core has dropped that
  // request, so the fields are stable from two core cycles before acc_valid
  // until the core can no longer take them, and they cross without
  // synchronizers.
  always_ff @(posedge cfg_clk) begin
    if (capture) begin
      held_we    <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  assign acc_we    = held_we;
  assign acc_addr  = held_addr;
  assign acc_wdata = held_wdata;

  // =====================================================================
  // Core side (core_clk)
  // =====================================================================

  logic req_seen;
  logic req_seen_last;

  ccm_sync u_req_sync (
    .clk(clk),
    .rst(rst),
    .d  (req_level),
    .q  (req_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen_last <= 1'b0;
      acc_valid     <= 1'b0;
      ack_level     <= 1'b0;
    end else begin
      req_seen_last <= req_seen;
      acc_valid     <= req_seen & ~req_seen_last;
      if (!req_seen) begin
        ack_level <= 1'b0;
      end else if (acc_rvalid) begin
        ack_level <= 1'b1;
      end
    end
  end

  // Left out of the core reset, so an access acknowledged across a core
  // reset still returns its own data.
  always_ff @(posedge clk) begin
    if (acc_rvalid) begin
      read_hold <= acc_rdata;
    end
  end

endmodule
