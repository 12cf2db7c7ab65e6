// Register block on reg_clk. Local registers answer two cycles after reg_req
// rises. START and COUPLING accesses are passed to the core over a
// four-phase handshake, and a second handshake keeps polling the core's
// status so that STATUS, the cycle counters and the done event stay current.
module dpde_regs
  import dpde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // requests to the core: held stable while host_req is high
  output logic        host_req,
  output host_kind_t  host_kind,
  output logic [7:0]  host_addr,
  output logic [31:0] host_wdata,
  output logic [31:0] host_loading,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  input  logic        host_refused,

  // core status snapshot
  output logic        status_req,
  input  logic        status_ack,
  input  status_t     status
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_COMMAND = 10'h001;
  localparam logic [9:0] ADDR_LOADING = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_LOAD_CYCLES = 10'h005;
  localparam logic [9:0] ADDR_ACCUM_CYCLES = 10'h006;
  localparam logic [9:0] ADDR_SOLVE_CYCLES = 10'h007;
  localparam logic [31:0] ID_VALUE = 32'h4450_4445;

  // Incoming synchronizers
  // These have no reset, so that after reg_rst_n they show at once whether
  // the core still holds an acknowledge from before the reset.
  logic host_ack_sync;
  logic status_ack_sync;

  dpde_sync u_host_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (host_ack),
    .q     (host_ack_sync)
  );

  dpde_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // port state
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_CORE,
    PORT_ACK
  } port_state_t;

  port_state_t port_state;
  logic        accept;

  // a new transfer waits until the core handshake is idle
  assign accept = port_state == PORT_IDLE && reg_req && !host_ack_sync;

  // request capture
  logic       req_write;
  logic [9:0] req_addr;

  always_ff @(posedge clk) begin
    if (accept) begin
      req_write <= reg_write;
      req_addr <= reg_addr;
      host_wdata <= reg_wdata;
      if (reg_addr[9:8] == 2'b01) begin
        host_kind <= reg_write ? HOST_COUPLING_WRITE : HOST_COUPLING_READ;
      end else begin
        host_kind <= HOST_START;
      end
    end
  end

  assign host_addr = req_addr[7:0];

  // decode
  logic is_coupling;
  logic is_command_write;
  logic count_ok;
  logic local_write;

  assign is_coupling = req_addr[9:8] == 2'b01;
  assign is_command_write = req_write && req_addr == ADDR_COMMAND;
  assign count_ok = host_wdata[2:0] >= 3'd1 && host_wdata[2:0] <= 3'd4;
  assign local_write = port_state == PORT_DECODE && req_write && !is_coupling;

  // core status copy
  status_t core_status;
  logic    status_seen;
  logic    status_take;
  logic    core_reset_view;
  logic    done_event;

  assign status_take = status_req && status_ack_sync;

  // rst_n clears the done toggle. While the core shows the state it is left
  // in by rst_n (idle, coupling stale, no BIST), a changed toggle is taken
  // without a done event. No estimate can end in that state.
  assign core_reset_view = status.coupling_stale && !status.busy && !status.bist_busy;
  assign done_event = status_take && status_seen && !core_reset_view
                      && status.done_toggle != core_status.done_toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      status_seen <= 1'b0;
      core_status <= '0;
      core_status.coupling_stale <= 1'b1;
    end else if (status_take) begin
      status_req <= 1'b0;
      status_seen <= 1'b1;
      core_status <= status;
    end else if (!status_req && !status_ack_sync) begin
      status_req <= 1'b1;
    end
  end

  // local registers
  logic [31:0] loading;
  logic [1:0]  irq_enable;
  logic        done;
  logic        access_error;
  logic        start_refused;
  logic        core_answer;
  logic        status_clear;

  assign host_loading = loading;
  assign core_answer = port_state == PORT_CORE && host_ack_sync;
  assign status_clear = local_write && req_addr == ADDR_STATUS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= '0;
      irq_enable <= '0;
    end else if (local_write) begin
      if (req_addr == ADDR_LOADING) begin
        loading <= host_wdata;
      end
      if (req_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= host_wdata[1:0];
      end
    end
  end

  // sticky bits: an event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      access_error <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      if (done_event) begin
        done <= 1'b1;
      end else if (status_clear && host_wdata[1]) begin
        done <= 1'b0;
      end

      if (core_answer && host_refused && host_kind != HOST_START) begin
        access_error <= 1'b1;
      end else if (status_clear && host_wdata[2]) begin
        access_error <= 1'b0;
      end

      if (core_answer && host_refused && host_kind == HOST_START) begin
        start_refused <= 1'b1;
      end else if (port_state == PORT_DECODE && is_command_write && !count_ok) begin
        start_refused <= 1'b1;
      end else if (status_clear && host_wdata[3]) begin
        start_refused <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= (done && irq_enable[0]) || ((access_error || start_refused) && irq_enable[1]);
    end
  end

  // local read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (!req_write) begin
      case (req_addr)
        ADDR_ID: local_rdata = ID_VALUE;
        ADDR_LOADING: local_rdata = loading;
        ADDR_STATUS: begin
          local_rdata[0] = core_status.busy;
          local_rdata[1] = done;
          local_rdata[2] = access_error;
          local_rdata[3] = start_refused;
          local_rdata[4] = core_status.bist_busy;
          local_rdata[5] = core_status.coupling_stale;
          local_rdata[15:8] = core_status.singular;
        end
        ADDR_IRQ_ENABLE: local_rdata[1:0] = irq_enable;
        ADDR_LOAD_CYCLES: local_rdata[19:0] = core_status.load_cycles;
        ADDR_ACCUM_CYCLES: local_rdata[19:0] = core_status.accum_cycles;
        ADDR_SOLVE_CYCLES: local_rdata[19:0] = core_status.solve_cycles;
        default: local_rdata = '0;
      endcase
    end
  end

  // transfer sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
      host_req <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (accept) begin
            port_state <= PORT_DECODE;
          end
        end
        PORT_DECODE: begin
          if (is_coupling || (is_command_write && count_ok)) begin
            port_state <= PORT_CORE;
            host_req <= 1'b1;
          end else begin
            port_state <= PORT_ACK;
            reg_ack <= 1'b1;
          end
        end
        PORT_CORE: begin
          if (host_ack_sync) begin
            port_state <= PORT_ACK;
            host_req <= 1'b0;
            reg_ack <= 1'b1;
          end
        end
        PORT_ACK: begin
          if (!reg_req) begin
            port_state <= PORT_IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          port_state <= PORT_IDLE;
        end
      endcase
    end
  end

  // read data, held while reg_ack is high
  always_ff @(posedge clk) begin
    if (port_state == PORT_DECODE) begin
      reg_rdata <= local_rdata;
    end else if (core_answer) begin
      if (host_kind == HOST_COUPLING_READ && !host_refused) begin
        reg_rdata <= host_rdata;
      end else begin
        reg_rdata <= '0;
      end
    end
  end

endmodule
