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

  logic [NUM_SLOTS-1:0] free_q;
  logic [NUM_SLOTS-1:0] candidate;
  logic [NUM_BANKS-1:0] bank_any;
  logic [2:0]           bank_lowest [NUM_BANKS];
  logic [3:0]           chosen_bank;
  logic                 found;
  logic                 room;
  logic                 free_accept;
  logic [127:0]         free_wide;

  // CANDIDATES
  // Bits of the reserved slots never leave reset, so they are never chosen.
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : gen_candidate
    assign candidate[s] = free_q[s] && !alloc_exclude[s / BANK_SLOTS];
  end

  // LOWEST SLOT IN EACH BANK
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    logic [BANK_SLOTS-1:0] bank_candidate;

    assign bank_candidate = candidate[b*BANK_SLOTS +: BANK_SLOTS];
    assign bank_any[b] = |bank_candidate;

    always_comb begin
      bank_lowest[b] = 3'd0;
      for (int i = BANK_SLOTS - 1; i >= 0; i--) begin
        if (bank_candidate[i]) begin
          bank_lowest[b] = 3'(i);
        end
      end
    end
  end

  // FULLEST BANK
  // The bank with the most free slots is taken, lowest index on a tie. Taking
  // the fullest bank first lets the oldest row operation always find five
  // distinct banks for each of its sector offsets while 40 slots are free.
  logic [3:0] bank_count [NUM_BANKS];
  logic [3:0] level1_bank [6];
  logic [3:0] level1_count [6];
  logic [3:0] level2_bank [3];
  logic [3:0] level2_count [3];
  logic [3:0] level3_bank;
  logic [3:0] level3_count;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_count
    assign bank_count[b] = 4'($countones(candidate[b*BANK_SLOTS +: BANK_SLOTS]));
  end

  for (genvar pair = 0; pair < 6; pair++) begin : gen_level1
    assign level1_bank[pair] = (bank_count[2*pair+1] > bank_count[2*pair]) ? 4'(2*pair+1) : 4'(2*pair);
    assign level1_count[pair] = (bank_count[2*pair+1] > bank_count[2*pair]) ? bank_count[2*pair+1] : bank_count[2*pair];
  end

  for (genvar pair = 0; pair < 3; pair++) begin : gen_level2
    assign level2_bank[pair] = (level1_count[2*pair+1] > level1_count[2*pair]) ? level1_bank[2*pair+1] : level1_bank[2*pair];
    assign level2_count[pair] = (level1_count[2*pair+1] > level1_count[2*pair]) ? level1_count[2*pair+1] : level1_count[2*pair];
  end

  assign level3_bank = (level2_count[1] > level2_count[0]) ? level2_bank[1] : level2_bank[0];
  assign level3_count = (level2_count[1] > level2_count[0]) ? level2_count[1] : level2_count[0];
  assign chosen_bank = (level2_count[2] > level3_count) ? level2_bank[2] : level3_bank;

  assign found = |bank_any;
  assign alloc_slot = {chosen_bank, bank_lowest[chosen_bank]};

  // RESERVE RULE
  assign room = alloc_oldest || (slots_free > 7'(OLDEST_RESERVE));
  assign alloc_grant = alloc_valid && found && room;

  // FREE LIST
  // A free of a slot that is already free, or of a reserved slot, is ignored
  // so that the count stays exact.
  assign free_wide = {{(128 - NUM_SLOTS){1'b0}}, free_q};
  assign free_accept = free_valid && (free_slot < 7'(ROW_OP_SLOTS)) && !free_wide[free_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= {{(NUM_SLOTS - ROW_OP_SLOTS){1'b0}}, {ROW_OP_SLOTS{1'b1}}};
      slots_free <= 7'(ROW_OP_SLOTS);
    end else begin
      if (alloc_grant) begin
        free_q[alloc_slot] <= 1'b0;
      end
      if (free_accept) begin
        free_q[free_slot] <= 1'b1;
      end
      if (alloc_grant && !free_accept) begin
        slots_free <= slots_free - 7'd1;
      end else if (free_accept && !alloc_grant) begin
        slots_free <= slots_free + 7'd1;
      end
    end
  end

endmodule
