// Free list of the 91 row-operation slots with the reserve for the oldest row operation.
module slot_allocator
  import starling_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        alloc_valid,
  input  logic [11:0] alloc_exclude,   // banks the request must not use
  input  logic        alloc_oldest,    // may take the reserved slots
  output logic        alloc_grant,
  output slot_t       alloc_slot,

  input  logic        free_valid,
  input  slot_t       free_slot,

  output logic [6:0]  slots_free
);

  localparam int BANK_SLOTS = SLOTS_PER_BANK;

  logic [ROW_OP_SLOTS-1:0] free_q;       // the reserved slots have no bit
  logic [NUM_SLOTS-1:0]    candidate;
  logic [BANK_SLOTS-1:0]   chosen_candidate;
  logic [3:0]              bank_count [NUM_BANKS];
  logic [NUM_BANKS-1:0]    bank_chosen;
  logic [3:0]              chosen_bank;
  logic [BANK_SLOTS-1:0]   chosen_first;
  logic [2:0]              chosen_index;
  logic                    found;
  logic                    room;
  logic [ROW_OP_SLOTS-1:0] free_hit;
  logic                    free_accept;

  // CANDIDATES
  // The reserved slots are never candidates.
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : gen_candidate
    if (s < ROW_OP_SLOTS) begin : gen_row
      assign candidate[s] = free_q[s] && !alloc_exclude[s / BANK_SLOTS];
    end else begin : gen_reserved
      assign candidate[s] = 1'b0;
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_count
    assign bank_count[b] = 4'($countones(candidate[b*BANK_SLOTS +: BANK_SLOTS]));
  end

  // FULLEST BANK
  // The bank with the most free slots is taken, lowest index on a tie. Taking
  // the fullest bank first lets the oldest row operation always find five
  // distinct banks for each of its sector offsets while 40 slots are free.
  // Each match keeps its left side unless the right one is strictly fuller.
  logic [5:0] right_1;
  logic [3:0] count_1 [6];
  logic [2:0] right_2;
  logic [3:0] count_2 [3];
  logic       right_3;
  logic [3:0] count_3;
  logic       right_4;

  for (genvar p = 0; p < 6; p++) begin : gen_level1
    assign right_1[p] = bank_count[2*p+1] > bank_count[2*p];
    assign count_1[p] = right_1[p] ? bank_count[2*p+1] : bank_count[2*p];
  end

  for (genvar p = 0; p < 3; p++) begin : gen_level2
    assign right_2[p] = count_1[2*p+1] > count_1[2*p];
    assign count_2[p] = right_2[p] ? count_1[2*p+1] : count_1[2*p];
  end

  assign right_3 = count_2[1] > count_2[0];
  assign count_3 = right_3 ? count_2[1] : count_2[0];
  assign right_4 = count_2[2] > count_3;

  // The bank index follows the winning path from the top of the tree.
  logic [1:0] half;
  logic [2:0] pair;

  assign half = right_4 ? 2'd2 : 2'(right_3);
  assign pair = {half, right_2[half]};
  assign chosen_bank = {pair, right_1[pair]};

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_chosen
    assign bank_chosen[b] = (chosen_bank == 4'(b));
  end

  // LOWEST SLOT OF THAT BANK
  always_comb begin
    chosen_candidate = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      chosen_candidate = chosen_candidate | ({BANK_SLOTS{bank_chosen[b]}} & candidate[b*BANK_SLOTS +: BANK_SLOTS]);
    end
  end

  assign chosen_first = chosen_candidate & ~(chosen_candidate - 1'b1);

  always_comb begin
    chosen_index = 3'd0;
    for (int i = 0; i < BANK_SLOTS; i++) begin
      if (chosen_first[i]) begin
        chosen_index = chosen_index | 3'(i);
      end
    end
  end

  assign found = |chosen_first;
  assign alloc_slot = {chosen_bank, chosen_index};

  // RESERVE RULE
  assign room = alloc_oldest || (slots_free > 7'(OLDEST_RESERVE));
  assign alloc_grant = alloc_valid && found && room;

  // FREE LIST
  // A free of a slot that is already free, or of a reserved slot, is ignored
  // so that the count stays exact.
  for (genvar s = 0; s < ROW_OP_SLOTS; s++) begin : gen_free_hit
    assign free_hit[s] = (free_slot == 7'(s));
  end

  assign free_accept = free_valid && |(free_hit & ~free_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= '1;
      slots_free <= 7'(ROW_OP_SLOTS);
    end else begin
      for (int s = 0; s < ROW_OP_SLOTS; s++) begin
        if (alloc_grant && bank_chosen[s / BANK_SLOTS] && chosen_first[s % BANK_SLOTS]) begin
          free_q[s] <= 1'b0;
        end
        if (free_accept && free_hit[s]) begin
          free_q[s] <= 1'b1;
        end
      end
      if (alloc_grant && !free_accept) begin
        slots_free <= slots_free - 7'd1;
      end else if (free_accept && !alloc_grant) begin
        slots_free <= slots_free + 7'd1;
      end
    end
  end

endmodule
