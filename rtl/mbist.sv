// March C- controller for all 14 macros, two data backgrounds, compare done in the wrappers.
module mbist
  import starling_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // REGISTER FILE
  input  logic                  mbist_start,
  output logic                  mbist_busy,
  output logic                  mbist_done,
  output logic [NUM_MACROS-1:0] mbist_fail,

  // WRAPPERS
  output logic                  mbist_en,
  output logic                  mbist_write,
  output logic                  mbist_compare,
  output logic                  mbist_ctx_write,
  output logic                  mbist_ctx_compare,
  output logic [8:0]            mbist_addr,
  output logic [1:0]            mbist_pattern,
  output logic                  mbist_clear,
  input  logic [NUM_MACROS-1:0] macro_fail      // banks 0 to 11, host context, member context
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    LEAVE
  } state_t;

  localparam logic [8:0] TOP_ADDR = 9'd511;

  state_t     state_q;
  logic [2:0] wait_q;
  logic       background_q;         // 0 solid, 1 checkerboard
  logic [2:0] element_q;
  logic       second_q;             // second operation of the element
  logic [8:0] addr_q;

  logic       descending;
  logic       has_second;
  logic       read_value;
  logic       op_write;
  logic       op_value;
  logic       addr_last;
  logic       element_last;
  logic       step;

  // MARCH C-
  // 0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1), 4 down (r1,w0), 5 up (r0)
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign has_second = (element_q != 3'd0) && (element_q != 3'd5);
  assign read_value = (element_q == 3'd2) || (element_q == 3'd4);
  assign op_write = (element_q == 3'd0) || second_q;
  assign op_value = second_q ? !read_value : read_value;
  assign addr_last = descending ? (addr_q == 9'd0) : (addr_q == TOP_ADDR);
  assign element_last = addr_last && (second_q || !has_second);
  assign step = second_q || !has_second;

  // SEQUENCE
  // The wrappers drop accesses for two cycles after mbist_en changes, and
  // the last compare reaches their fail bits five cycles after it leaves
  // here, so ENTER, DRAIN and LEAVE wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= 3'd0;
      background_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      addr_q <= 9'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (mbist_start) begin
            state_q <= ENTER;
            wait_q <= 3'd3;
            background_q <= 1'b0;
            element_q <= 3'd0;
            second_q <= 1'b0;
            addr_q <= 9'd0;
          end
        end
        ENTER: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd1) begin
            state_q <= RUN;
          end
        end
        RUN: begin
          second_q <= has_second && !second_q;
          if (element_last) begin
            addr_q <= ((element_q == 3'd2) || (element_q == 3'd3)) ? TOP_ADDR : 9'd0;
            if (element_q != 3'd5) begin
              element_q <= element_q + 3'd1;
            end else if (!background_q) begin
              element_q <= 3'd0;
              background_q <= 1'b1;
            end else begin
              state_q <= DRAIN;
              wait_q <= 3'd6;
            end
          end else if (step) begin
            addr_q <= descending ? addr_q - 9'd1 : addr_q + 9'd1;
          end
        end
        DRAIN: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd1) begin
            state_q <= LEAVE;
            wait_q <= 3'd3;
          end
        end
        LEAVE: begin
          wait_q <= wait_q - 3'd1;
          if (wait_q == 3'd1) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // WRAPPER OUTPUTS
  // Registered one cycle behind the sequence so that every line that crosses
  // the core leaves a flip-flop. Context macros take only addresses 0 to 63.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_en <= 1'b0;
      mbist_write <= 1'b0;
      mbist_compare <= 1'b0;
      mbist_ctx_write <= 1'b0;
      mbist_ctx_compare <= 1'b0;
      mbist_addr <= 9'd0;
      mbist_pattern <= 2'b00;
      mbist_clear <= 1'b0;
    end else begin
      mbist_en <= (state_q == ENTER) || (state_q == RUN) || (state_q == DRAIN);
      mbist_write <= (state_q == RUN) && op_write;
      mbist_compare <= (state_q == RUN) && !op_write;
      mbist_ctx_write <= (state_q == RUN) && op_write && (addr_q[8:6] == 3'd0);
      mbist_ctx_compare <= (state_q == RUN) && !op_write && (addr_q[8:6] == 3'd0);
      mbist_addr <= addr_q;
      mbist_pattern <= {background_q, op_value ^ (background_q && addr_q[0])};
      mbist_clear <= (state_q == IDLE) && mbist_start;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else begin
      if ((state_q == IDLE) && mbist_start) begin
        mbist_busy <= 1'b1;
        mbist_done <= 1'b0;
        mbist_fail <= '0;
      end
      if ((state_q == DRAIN) && (wait_q == 3'd1)) begin
        mbist_fail <= macro_fail;
      end
      if ((state_q == LEAVE) && (wait_q == 3'd1)) begin
        mbist_busy <= 1'b0;
        mbist_done <= 1'b1;
      end
    end
  end

endmodule
