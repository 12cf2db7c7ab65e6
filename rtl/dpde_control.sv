// Core-side control: it answers the register port's requests, arbitrates
// between START and a BIST request from the TAP, runs the capture, accumulate
// and solve phases of an estimate and counts their cycles. The host and status
// handshakes keep answering while rst_n is applied, refusing every request,
// so the register port never waits on a core in reset.
module dpde_control
  import dpde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register port requests from reg_clk
  input  logic        host_req,
  input  host_kind_t  host_kind,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  input  logic [31:0] host_loading,
  output logic        host_ack,
  output logic [31:0] host_rdata,
  output logic        host_refused,

  // status snapshot for reg_clk
  input  logic        status_req,
  output logic        status_ack,
  output status_t     status,

  // datapath
  output logic        arm,
  input  logic        load_done,
  output logic        accum_start,
  output logic        accum_first,
  input  logic        accum_read_start,
  input  logic        accum_done,
  output logic        cpl_req,
  output logic        cpl_write,
  output logic [7:0]  cpl_addr,
  output logic [31:0] cpl_wdata,
  input  logic        cpl_ack,
  input  logic [31:0] cpl_rdata,

  // solver and link
  output logic        solve_start,
  output logic [31:0] solve_loading,
  input  logic [7:0]  singular,
  input  logic        frame_taken,

  // BIST request from tck and the controller
  input  logic        bist_run,
  input  logic        tap_active,
  input  logic [12:0] bist_mode,
  output logic [12:0] bist_mode_run,
  output logic        bist_go,
  output logic        bist_refuse,
  input  logic        bist_busy,
  input  logic        bist_finished
);

  // Incoming synchronizers
  // These have no reset. They must follow their source through rst_n, so
  // that the handshakes stay in step and a BIST request is not lost.
  logic host_req_sync;
  logic status_req_sync;
  logic bist_run_sync;
  logic tap_active_sync;

  dpde_sync u_host_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (host_req),
    .q     (host_req_sync)
  );

  dpde_sync u_status_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_req),
    .q     (status_req_sync)
  );

  dpde_sync u_bist_run_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_run),
    .q     (bist_run_sync)
  );

  dpde_sync u_tap_active_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tap_active),
    .q     (tap_active_sync)
  );

  // state declarations
  typedef enum logic [1:0] {
    EST_IDLE,
    EST_LOAD,
    EST_ACCUM,
    EST_SOLVE
  } estimate_state_t;

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_COUPLING,
    HOST_ANSWER
  } host_state_t;

  estimate_state_t estimate_state;
  host_state_t     host_state;
  logic            estimate_busy;
  logic            coupling_stale;

  assign estimate_busy = estimate_state != EST_IDLE;

  // BIST request edge
  // Each MBIST_RUN Update-IR raises the synchronized request once. The rise
  // is found by a flop without reset, so it is seen while rst_n is applied
  // too; a rise during the reset is kept in bist_reset_req and decided in the
  // first cycle after the reset, while a request held from before the reset
  // is dropped with bist_pending. Test-Logic-Reset clears bist_reset_req, so
  // the unknown state of these flops at power-up, where trst_n is applied
  // with rst_n, cannot leave a request behind.
  logic bist_run_last;
  logic bist_rise;
  logic bist_reset_req;
  logic bist_edge;
  logic bist_pending;
  logic bist_active;
  logic bist_request;
  logic bist_decide;
  logic bist_grant;

  always_ff @(posedge clk) begin
    bist_run_last <= bist_run_sync;
  end

  assign bist_rise = bist_run_sync && !bist_run_last;

  always_ff @(posedge clk) begin
    if (rst_n || !tap_active_sync) begin
      bist_reset_req <= 1'b0;
    end else if (bist_rise) begin
      bist_reset_req <= 1'b1;
    end
  end

  assign bist_edge = bist_rise || bist_reset_req;

  // MBIST_MODE for the run that the request starts, taken in the cycle the
  // synchronized request rises. MBIST_MODE changes only in an Update-DR with
  // MBIST_MODE in the instruction register, so after the MBIST_RUN Update-IR
  // it is stable for at least 13 tck cycles (an IR scan of MBIST_MODE, then
  // Select-DR, Capture-DR, Exit1-DR and Update-DR), or about 270 clk cycles,
  // while the rise comes two to three clk cycles after that Update-IR. A
  // later MBIST_RUN update that joins a held request takes the value again;
  // the run reads this copy when it starts.
  always_ff @(posedge clk) begin
    if (bist_rise) begin
      bist_mode_run <= bist_mode;
    end
  end
  assign bist_request = bist_edge || bist_pending;

  // BIST arbitration
  // A request waits while a coupling access is in flight or a run is active,
  // and is refused if an estimate runs when it is decided.
  assign bist_decide = bist_request && host_state != HOST_COUPLING && !bist_active;
  assign bist_grant = bist_decide && !estimate_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
      bist_active <= 1'b0;
      bist_go <= 1'b0;
      bist_refuse <= 1'b0;
    end else begin
      bist_go <= bist_grant;
      bist_refuse <= bist_decide && estimate_busy;

      if (bist_decide) begin
        bist_pending <= 1'b0;
      end else if (bist_edge) begin
        bist_pending <= 1'b1;
      end

      if (bist_grant) begin
        bist_active <= 1'b1;
      end else if (bist_finished) begin
        bist_active <= 1'b0;
      end
    end
  end

  // host request decode
  logic host_new;
  logic core_free;
  logic count_ok;
  logic start_accept;
  logic coupling_go;

  assign host_new = host_state == HOST_IDLE && host_req_sync;
  assign core_free = rst_n && !estimate_busy && !bist_active && !bist_request;
  assign count_ok = host_wdata[2:0] >= 3'd1 && host_wdata[2:0] <= 3'd4;

  assign start_accept = host_new && host_kind == HOST_START && core_free && count_ok
                        && !coupling_stale;
  assign coupling_go = host_new && core_free
                       && (host_kind == HOST_COUPLING_READ || host_kind == HOST_COUPLING_WRITE);

  // host answer
  // In reset an access in flight ends as refused, and a new request is
  // answered as refused at once. An answer already given is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_ack <= host_req_sync;
      if (host_state != HOST_ANSWER) begin
        host_refused <= 1'b1;
        host_rdata <= '0;
      end
      if (host_req_sync) begin
        host_state <= HOST_ANSWER;
      end else begin
        host_state <= HOST_IDLE;
      end
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (coupling_go) begin
            host_state <= HOST_COUPLING;
          end else if (host_req_sync) begin
            host_state <= HOST_ANSWER;
            host_ack <= 1'b1;
            host_refused <= !start_accept;
            host_rdata <= '0;
          end
        end
        HOST_COUPLING: begin
          if (cpl_ack) begin
            host_state <= HOST_ANSWER;
            host_ack <= 1'b1;
            host_refused <= 1'b0;
            host_rdata <= cpl_write ? '0 : cpl_rdata;
          end
        end
        HOST_ANSWER: begin
          if (!host_req_sync) begin
            host_state <= HOST_IDLE;
            host_ack <= 1'b0;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
          host_ack <= 1'b0;
        end
      endcase
    end
  end

  // coupling memory access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_req <= 1'b0;
    end else begin
      cpl_req <= coupling_go;
    end
  end

  always_ff @(posedge clk) begin
    if (coupling_go) begin
      cpl_write <= host_kind == HOST_COUPLING_WRITE;
      cpl_addr <= host_addr;
      cpl_wdata <= host_wdata;
    end
  end

  // Coupling load counter
  // Bit 8 is set once words 0 to 255 have been written in ascending order
  // since the last rst_n or BIST grant. Only a write to the expected word
  // advances it.
  logic [8:0] coupling_next;

  assign coupling_stale = !coupling_next[8];

  always_ff @(posedge clk) begin
    if (!rst_n || bist_grant) begin
      coupling_next <= '0;
    end else if (host_state == HOST_COUPLING && cpl_ack && cpl_write
                 && !coupling_next[8] && cpl_addr == coupling_next[7:0]) begin
      coupling_next <= coupling_next + 1'b1;
    end
  end

  // START parameters
  logic [1:0] last_capture;
  logic [1:0] capture;

  always_ff @(posedge clk) begin
    if (start_accept) begin
      last_capture <= host_wdata[1:0] - 2'd1;
      solve_loading <= host_loading;
    end
  end

  // estimate sequencer
  logic done_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      estimate_state <= EST_IDLE;
      capture <= '0;
      arm <= 1'b0;
      accum_start <= 1'b0;
      accum_first <= 1'b0;
      solve_start <= 1'b0;
      done_toggle <= 1'b0;
    end else begin
      arm <= 1'b0;
      accum_start <= 1'b0;
      solve_start <= 1'b0;

      case (estimate_state)
        EST_IDLE: begin
          if (start_accept) begin
            estimate_state <= EST_LOAD;
            capture <= '0;
            arm <= 1'b1;
            accum_first <= 1'b1;
          end
        end
        EST_LOAD: begin
          if (load_done) begin
            estimate_state <= EST_ACCUM;
            accum_start <= 1'b1;
          end
        end
        EST_ACCUM: begin
          if (accum_done) begin
            accum_first <= 1'b0;
            if (capture == last_capture) begin
              estimate_state <= EST_SOLVE;
              solve_start <= 1'b1;
            end else begin
              estimate_state <= EST_LOAD;
              capture <= capture + 1'b1;
              arm <= 1'b1;
            end
          end
        end
        EST_SOLVE: begin
          if (frame_taken) begin
            estimate_state <= EST_IDLE;
            done_toggle <= !done_toggle;
          end
        end
        default: begin
          estimate_state <= EST_IDLE;
        end
      endcase
    end
  end

  // phase counters
  logic [19:0] load_cycles;
  logic [19:0] accum_cycles;
  logic [19:0] solve_cycles;

  dpde_cycle_counter #(
    .START_VALUE (20'd1)
  ) u_load_cycles (
    .clk   (clk),
    .rst_n (rst_n),
    .start (arm),
    .stop  (load_done),
    .count (load_cycles)
  );

  dpde_cycle_counter #(
    .START_VALUE (20'd1)
  ) u_accum_cycles (
    .clk   (clk),
    .rst_n (rst_n),
    .start (accum_read_start),
    .stop  (accum_done),
    .count (accum_cycles)
  );

  // frame_taken comes one cycle after the last word, so starting from zero
  // one cycle after accum_done counts exactly the cycles up to that word
  dpde_cycle_counter #(
    .START_VALUE (20'd0)
  ) u_solve_cycles (
    .clk   (clk),
    .rst_n (rst_n),
    .start (solve_start),
    .stop  (frame_taken),
    .count (solve_cycles)
  );

  // status snapshot
  status_t status_now;

  assign status_now.busy = estimate_busy;
  assign status_now.bist_busy = bist_active || bist_busy;
  assign status_now.coupling_stale = coupling_stale;
  assign status_now.singular = singular;
  assign status_now.done_toggle = done_toggle;
  assign status_now.load_cycles = load_cycles;
  assign status_now.accum_cycles = accum_cycles;
  assign status_now.solve_cycles = solve_cycles;

  always_ff @(posedge clk) begin
    status_ack <= status_req_sync;
    if (status_req_sync && !status_ack) begin
      status <= status_now;
    end
  end

endmodule
