// March C- controller. A run clears the wrappers' results, then steps
// through the six March elements over addresses 0 to 255, first with a solid
// and then with a checkerboard background, one operation per cycle on a
// broadcast bus that all macro wrappers follow. The wrappers compare the
// reads themselves, so the controller only waits for their pipeline to drain
// before it reports the end of the run.
module dpde_mbist
  import dpde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        go,
  input  logic        refuse,
  input  logic [12:0] mode,  // MBIST_MODE as the controller took it for this run

  output bist_bus_t   bist,
  output logic        busy,
  output logic        finished,
  output logic        done,
  output logic        refused
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  // Three drain cycles cover the wrapper's broadcast register, the macro
  // read and the compare, so the results are final when done rises.
  localparam int DRAIN_CYCLES = 3;

  // sequencer
  state_t     state;
  logic       background;
  logic [2:0] element;
  logic       second;
  logic [7:0] count;
  logic [1:0] drain;
  logic       single_op;
  logic       last_op;

  assign single_op = element == 3'd0 || element == 3'd5;
  assign last_op = single_op || second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (go) begin
      state <= CLEAR;
    end else begin
      case (state)
        CLEAR: state <= MARCH;
        MARCH: begin
          if (last_op && count == 8'd255 && element == 3'd5 && background) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain == 2'(DRAIN_CYCLES - 1)) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLEAR) begin
      background <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      count <= 8'd0;
      drain <= 2'd0;
    end else if (state == MARCH) begin
      second <= !last_op;
      if (last_op) begin
        count <= count + 8'd1;
        if (count == 8'd255) begin
          if (element == 3'd5) begin
            element <= 3'd0;
            background <= 1'b1;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end else if (state == DRAIN) begin
      drain <= drain + 2'd1;
    end
  end

  // operation of the current step
  logic       march_read;
  logic       march_write;
  logic       march_data;
  logic [7:0] march_addr;

  assign march_read = element != 3'd0 && !second;
  assign march_write = element == 3'd0 || second;
  assign march_data = second ^ (element == 3'd2 || element == 3'd4);
  assign march_addr = (element == 3'd3 || element == 3'd4) ? ~count : count;

  // broadcast
  // The clear is held during reset, so the wrappers, which have no reset of
  // their own, come out of it with their results cleared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist.active <= 1'b0;
      bist.clear <= 1'b1;
      bist.read <= 1'b0;
      bist.write <= 1'b0;
    end else begin
      bist.active <= state != IDLE;
      bist.clear <= state == CLEAR || (refuse && !busy);
      bist.read <= state == MARCH && march_read;
      bist.write <= state == MARCH && march_write;
    end
  end

  always_ff @(posedge clk) begin
    bist.addr <= march_addr;
    bist.data <= march_data;
    bist.checkerboard <= background;
  end

  always_ff @(posedge clk) begin
    if (go) begin
      bist.inject <= mode[0];
      bist.inject_macro <= mode[4:1];
      bist.inject_addr <= mode[12:5];
    end
  end

  // status
  logic end_of_run;

  assign busy = state != IDLE;
  assign end_of_run = state == DRAIN && drain == 2'(DRAIN_CYCLES - 1) && !go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      finished <= end_of_run;
      if (go) begin
        done <= 1'b0;
        refused <= 1'b0;
      end else if (refuse) begin
        done <= 1'b1;
        refused <= 1'b1;
      end else if (end_of_run) begin
        done <= 1'b1;
      end
    end
  end

endmodule
