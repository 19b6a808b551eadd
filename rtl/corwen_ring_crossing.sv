// ============================================================================
// corwen_ring_crossing.sv : register access crossing, ring to core clock
// ============================================================================

module corwen_ring_crossing
  import corwen_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [2:0]  access_status,
  output logic [31:0] access_rdata,

  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_rst_n,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        answer,
  input  logic        answer_badaddr,
  input  logic [31:0] answer_rdata
);

  localparam int TIMEOUT_CYCLES = 64;

  // Request and answer use a toggle pair. The access fields are held by the
  // ring half and the answer fields by the core half while the other side
  // samples them, so only the toggles and the reset flag are synchronized.

  // Ring half
  logic        req_toggle_q;
  logic        clear_toggle_q;
  logic        hold_write_q;
  logic [7:0]  hold_addr_q;
  logic [31:0] hold_wdata_q;

  // Core half
  logic        ack_toggle_q;
  logic        core_reset_flag_q;
  logic        answer_badaddr_q;
  logic [31:0] answer_rdata_q;

  // ==========================================================================
  // Ring half
  // ==========================================================================
  logic ack_sync;
  logic flag_sync;

  corwen_sync u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (ack_toggle_q),
    .q   (ack_sync)
  );

  corwen_sync #(
    .RESET_VALUE (1'b1)
  ) u_flag_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_reset_flag_q),
    .q   (flag_sync)
  );

  // A core reset shows as the sticky flag. The ring half first returns its
  // request toggle to the core's reset value, then one cycle later toggles
  // the clear request, so the core never sees the old request after it.
  typedef enum logic [1:0] {
    REALIGN_IDLE,
    REALIGN_TOGGLE,
    REALIGN_WAIT
  } realign_t;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_PENDING,
    ACCESS_SENT,
    ACCESS_CONFIRM
  } access_t;

  realign_t    realign_q;
  access_t     access_q;
  logic [5:0]  timer_q;
  logic        stale_q;
  logic        done_q;
  logic [2:0]  status_q;
  logic [31:0] rdata_q;
  logic        timeout;

  logic        started_in_reset_q;
  logic        reset_seen;

  assign timeout    = timer_q == 6'(TIMEOUT_CYCLES - 1);
  assign reset_seen = flag_sync | (realign_q != REALIGN_IDLE);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      realign_q      <= REALIGN_IDLE;
      access_q       <= ACCESS_IDLE;
      req_toggle_q   <= 1'b0;
      clear_toggle_q <= 1'b0;
      timer_q            <= 6'd0;
      stale_q            <= 1'b0;
      done_q             <= 1'b0;
      started_in_reset_q <= 1'b0;
    end else begin
      done_q <= 1'b0;

      // Core reset handshake
      case (realign_q)
        REALIGN_IDLE: begin
          if (flag_sync) begin
            realign_q    <= REALIGN_TOGGLE;
            req_toggle_q <= 1'b0;
            stale_q      <= 1'b0;
          end
        end
        REALIGN_TOGGLE: begin
          realign_q      <= REALIGN_WAIT;
          clear_toggle_q <= ~clear_toggle_q;
        end
        default: begin
          if (!flag_sync) begin
            realign_q <= REALIGN_IDLE;
          end
        end
      endcase

      // Late answer after a timeout
      if (stale_q && access_q == ACCESS_IDLE && ack_sync == req_toggle_q) begin
        stale_q <= 1'b0;
      end

      // Access
      if (access_q != ACCESS_IDLE) begin
        timer_q <= timer_q + 6'd1;
      end
      case (access_q)
        ACCESS_IDLE: begin
          timer_q <= 6'd0;
          if (access_start) begin
            if (stale_q) begin
              done_q   <= 1'b1;
              status_q <= RING_RSP_ERROR;
            end else begin
              access_q           <= ACCESS_PENDING;
              started_in_reset_q <= reset_seen;
            end
          end
        end
        ACCESS_PENDING: begin
          // An access that meets a core reset before it is sent ends in
          // error, so a write never lands after the reset that should undo
          // it. One that starts while a reset is already known waits for it.
          if (timeout || (!started_in_reset_q && reset_seen)) begin
            access_q <= ACCESS_IDLE;
            done_q   <= 1'b1;
            status_q <= RING_RSP_ERROR;
          end else if (!reset_seen) begin
            access_q     <= ACCESS_SENT;
            req_toggle_q <= ~req_toggle_q;
          end
        end
        ACCESS_SENT: begin
          if (flag_sync) begin
            access_q <= ACCESS_IDLE;
            done_q   <= 1'b1;
            status_q <= RING_RSP_ERROR;
          end else if (ack_sync == req_toggle_q) begin
            access_q <= ACCESS_CONFIRM;
          end else if (timeout) begin
            access_q <= ACCESS_IDLE;
            done_q   <= 1'b1;
            status_q <= RING_RSP_ERROR;
            stale_q  <= 1'b1;
          end
        end
        default: begin
          // The flag can trail the answer toggle by one cycle when a core
          // reset clears the toggle, so the answer is trusted one cycle later.
          access_q <= ACCESS_IDLE;
          done_q   <= 1'b1;
          if (flag_sync) begin
            status_q <= RING_RSP_ERROR;
          end else begin
            status_q <= answer_badaddr_q ? RING_RSP_BADADDR : RING_RSP_OK;
            rdata_q  <= answer_rdata_q;
          end
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (access_start && access_q == ACCESS_IDLE) begin
      hold_write_q <= access_write;
      hold_addr_q  <= access_addr;
      hold_wdata_q <= access_wdata;
    end
  end

  assign access_done   = done_q;
  assign access_status = status_q;
  assign access_rdata  = rdata_q;

  // ==========================================================================
  // Core half
  // ==========================================================================
  logic ring_rst_pin_core;
  logic ring_rst_in_core;
  logic ring_hold_q;
  logic ring_rst_core;
  logic core_half_rst;
  logic req_sync;
  logic clear_sync;
  logic clear_seen_q;

  corwen_reset_sync u_ring_rst_core_sync (
    .clk        (core_clk),
    .reset_n_in (ring_rst_n),
    .reset      (ring_rst_pin_core)
  );

  // The core half leaves a ring reset only after the ring half has taken
  // it, so that both toggles are back at 0 before either side acts on them.
  // The ring domain's synchronized reset, which a pulse of two ring clock
  // periods sets before it ends, is brought into the core clock and holds
  // the core half until the ring half has been reset; one more cycle
  // bridges the handover from ring_rst_n's own synchronizer.
  corwen_sync u_ring_rst_in_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (ring_rst),
    .q   (ring_rst_in_core)
  );

  always_ff @(posedge core_clk) begin
    ring_hold_q <= ring_rst_pin_core | ring_rst_in_core;
  end

  assign ring_rst_core = ring_rst_pin_core | ring_rst_in_core | ring_hold_q;

  assign core_half_rst = core_rst | ring_rst_core;

  corwen_sync u_req_sync (
    .clk (core_clk),
    .rst (core_half_rst),
    .d   (req_toggle_q),
    .q   (req_sync)
  );

  // The clear toggle is followed through a core reset, because it answers
  // the flag that reset sets.
  corwen_sync u_clear_sync (
    .clk (core_clk),
    .rst (ring_rst_core),
    .d   (clear_toggle_q),
    .q   (clear_sync)
  );

  always_ff @(posedge core_clk) begin
    if (ring_rst_core) begin
      clear_seen_q <= 1'b0;
    end else if (!core_rst) begin
      clear_seen_q <= clear_sync;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_reset_flag_q <= 1'b1;
    end else if (clear_sync != clear_seen_q) begin
      core_reset_flag_q <= 1'b0;
    end
  end

  // A register access still outstanding after a ring reset is let finish,
  // but its answer is dropped.
  logic        busy_q;
  logic        outstanding_q;
  logic        request_q;
  logic        request_write_q;
  logic [7:0]  request_addr_q;
  logic [31:0] request_wdata_q;
  logic        new_request;

  assign new_request = ~core_reset_flag_q & (req_sync != ack_toggle_q) & ~busy_q & ~outstanding_q;

  always_ff @(posedge core_clk) begin
    if (core_half_rst) begin
      ack_toggle_q <= 1'b0;
      busy_q       <= 1'b0;
      request_q    <= 1'b0;
    end else begin
      request_q <= new_request;
      if (new_request) begin
        busy_q <= 1'b1;
      end else if (answer && busy_q) begin
        busy_q       <= 1'b0;
        ack_toggle_q <= ~ack_toggle_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      outstanding_q <= 1'b0;
    end else if (new_request) begin
      outstanding_q <= 1'b1;
    end else if (answer) begin
      outstanding_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (new_request) begin
      request_write_q <= hold_write_q;
      request_addr_q  <= hold_addr_q;
      request_wdata_q <= hold_wdata_q;
    end
    if (answer && busy_q) begin
      answer_badaddr_q <= answer_badaddr;
      answer_rdata_q   <= answer_rdata;
    end
  end

  assign request       = request_q;
  assign request_write = request_write_q;
  assign request_addr  = request_addr_q;
  assign request_wdata = request_wdata_q;

endmodule
