// Cuts each host command into row operations, one per stripe row, in ascending row order.
module stripe_mapper
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [2:0]  cfg_member_count,

  // COMMANDS IN ARRIVAL ORDER
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [5:0]  cmd_tag,        // generation bit and host tag
  input  logic [47:0] cmd_lba,
  input  logic [8:0]  cmd_count,
  input  logic        cmd_write,

  // ROW OPERATIONS
  output logic        op_valid,
  input  logic        op_ready,
  output logic [5:0]  op_tag,
  output logic [43:0] op_row,         // nonzero above bit 31 beyond the last row
  output logic [2:0]  op_parity,
  output logic [2:0]  op_members,
  output logic [4:0]  op_first,
  output logic [5:0]  op_count,
  output logic [7:0]  op_offset,
  output logic        op_write,
  output logic        op_last
);

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    SPLIT,
    EMIT
  } state_t;

  state_t      state;
  logic [47:0] shift_q;      // chunk number shifting out, row shifting in
  logic [3:0]  step_q;
  logic [2:0]  chunk_rem_q;  // chunk mod (N-1)
  logic [2:0]  row_mod_q;    // row mod N
  logic [2:0]  sector_q;     // LBA mod 8
  logic [8:0]  total_q;
  logic [8:0]  rest_q;       // sectors after the current row operation
  logic [2:0]  members_q;
  logic [2:0]  divisor_q;
  logic [31:0] row_q;
  logic        beyond_q;     // the row is past the last 32-bit row
  logic [32:0] row_step;

  logic [2:0]  members_clamped;
  logic [5:0]  row_sectors;
  logic [4:0]  first_sector;
  logic [5:0]  first_room;
  logic [5:0]  first_count;
  logic [5:0]  next_count;

  // MEMBER COUNT
  always_comb begin
    members_clamped = cfg_member_count;
    if (cfg_member_count < 3'd3) begin
      members_clamped = 3'd3;
    end
    if (cfg_member_count > 3'd5) begin
      members_clamped = 3'd5;
    end
  end

  assign row_sectors = {divisor_q, 3'b000};
  assign row_step = {1'b0, row_q} + 33'd1;
  assign op_row = {11'd0, beyond_q, row_q};
  assign cmd_ready = (state == IDLE);
  assign op_valid = (state == EMIT);
  assign op_members = members_q;

  // DIVIDER STEP
  // Four quotient bits per cycle. The row's residue mod N takes each group of quotient bits
  // one cycle later from the bottom of the shift register, which keeps the two chains of
  // trial subtractions in separate cycles. One more step folds in the last group.
  logic [2:0]  div_rem [0:4];
  logic [3:0]  mod_rem [0:4];
  logic [3:0]  quotient_bits;
  logic [3:0]  div_trial [0:3];
  logic [4:0]  mod_trial [0:3];

  always_comb begin
    div_rem[0] = chunk_rem_q;
    mod_rem[0] = {1'b0, row_mod_q};
    for (int i = 0; i < 4; i++) begin
      div_trial[i] = {div_rem[i], shift_q[47 - i]};
      if (div_trial[i] >= {1'b0, divisor_q}) begin
        quotient_bits[3 - i] = 1'b1;
        div_rem[i + 1] = 3'(div_trial[i] - {1'b0, divisor_q});
      end else begin
        quotient_bits[3 - i] = 1'b0;
        div_rem[i + 1] = div_trial[i][2:0];
      end
      mod_trial[i] = {mod_rem[i], shift_q[3 - i]};
      if (mod_trial[i] >= {2'b00, members_q}) begin
        mod_rem[i + 1] = 4'(mod_trial[i] - {2'b00, members_q});
      end else begin
        mod_rem[i + 1] = mod_trial[i][3:0];
      end
    end
  end

  // FIRST ROW SPLIT
  assign first_sector = 5'({chunk_rem_q[1:0], sector_q});
  assign first_room = row_sectors - {1'b0, first_sector};
  assign first_count = (total_q < {3'b000, first_room}) ? total_q[5:0] : first_room;
  assign next_count = (rest_q < {3'b000, row_sectors}) ? rest_q[5:0] : row_sectors;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      shift_q <= '0;
      step_q <= '0;
      chunk_rem_q <= '0;
      row_mod_q <= '0;
      sector_q <= '0;
      total_q <= '0;
      rest_q <= '0;
      members_q <= 3'd3;
      divisor_q <= 3'd2;
      op_tag <= '0;
      row_q <= '0;
      beyond_q <= 1'b0;
      op_parity <= '0;
      op_first <= '0;
      op_count <= '0;
      op_offset <= '0;
      op_write <= 1'b0;
      op_last <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_valid) begin
            state <= DIVIDE;
            shift_q <= {3'b000, cmd_lba[47:3]};
            sector_q <= cmd_lba[2:0];
            step_q <= '0;
            chunk_rem_q <= '0;
            row_mod_q <= '0;
            total_q <= cmd_count;
            members_q <= members_clamped;
            divisor_q <= members_clamped - 3'd1;
            op_tag <= cmd_tag;
            op_write <= cmd_write;
            op_offset <= '0;
          end
        end

        DIVIDE: begin
          if (step_q != 4'd0) begin
            row_mod_q <= mod_rem[4][2:0];
          end
          if (step_q == 4'd12) begin
            state <= SPLIT;
          end else begin
            shift_q <= {shift_q[43:0], quotient_bits};
            chunk_rem_q <= div_rem[4];
          end
          step_q <= step_q + 4'd1;
        end

        SPLIT: begin
          state <= EMIT;
          row_q <= shift_q[31:0];
          beyond_q <= (shift_q[47:32] != 16'd0);
          op_parity <= divisor_q - row_mod_q;
          op_first <= first_sector;
          op_count <= first_count;
          op_last <= (total_q == {3'b000, first_count});
          rest_q <= total_q - {3'b000, first_count};
        end

        EMIT: begin
          if (op_ready) begin
            if (op_last) begin
              state <= IDLE;
            end else begin
              row_q <= row_step[31:0];
              beyond_q <= beyond_q || row_step[32];
              if (op_parity == 3'd0) begin
                op_parity <= divisor_q;
              end else begin
                op_parity <= op_parity - 3'd1;
              end
              op_first <= '0;
              op_offset <= op_offset + {2'b00, op_count};
              op_count <= next_count;
              op_last <= (rest_q <= {3'b000, row_sectors});
              rest_q <= rest_q - {3'b000, next_count};
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ROW OPERATION BOUNDS
  // The first sector plus the count never runs past the row's data.
  assert property (@(posedge clk) disable iff (!rst_n)
    op_valid |-> ({1'b0, op_first} + op_count <= row_sectors) && (op_count != 0));

endmodule
