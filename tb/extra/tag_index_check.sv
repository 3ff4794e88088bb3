module tag_index_check
  import starling_pkg::MAX_MEMBERS, starling_pkg::MEMBER_TAGS;
(
  input logic       clk,
  input logic       rst_n,
  input logic       free_used,
  input logic [2:0] free_member,
  input logic       list_used,
  input logic [5:0] list_tag,
  input logic       end_used,
  input logic [5:0] end_tag,
  input logic       tx_used,
  input logic [5:0] tx_tag,
  input logic       setup_used,
  input logic [5:0] setup_tag,
  input logic [7:0] setup_sum,
  input logic       start_used,
  input logic [5:0] start_tag,
  input logic [7:0] start_sum
);

  localparam int TAGS = MAX_MEMBERS * MEMBER_TAGS;
  localparam int GROUPS = 6;

  string  names [GROUPS] = '{"free tag search", "list free", "end pick", "transmit pick",
                              "DMA Setup", "read data start"};
  longint uses [GROUPS];
  int     highest [GROUPS];
  longint errors;

  initial begin
    foreach (uses[g]) begin
      uses[g] = 0;
      highest[g] = -1;
    end
    errors = 0;
  end

  function automatic void judge(int group, bit used, int index);
    if (!used)
      return;
    uses[group]++;
    if (index > highest[group])
      highest[group] = index;
    if (index < TAGS)
      return;
    errors++;
    if (errors <= 10)
      $error("tag index: %s uses tag %0d, beyond the %0d tags, at %0t", names[group], index, TAGS, $time);
  endfunction

  // The search reads tags from member * 12 up to member * 12 + 11 and skips any past the end,
  // so a member of 5 or more would drop a tag that the list needs.
  always @(posedge clk) begin
    if (rst_n) begin
      judge(0, free_used, int'(free_member) * MEMBER_TAGS + MEMBER_TAGS - 1);
      judge(1, list_used, int'(list_tag));
      judge(2, end_used, int'(end_tag));
      judge(3, tx_used, int'(tx_tag));

      // The receive tags are member * 12 + tag cut to six bits. Their full sums are held
      // to the same bound, since a wrapped sum would name a tag in range.
      judge(4, setup_used, (setup_sum >= 8'(TAGS)) ? int'(setup_sum) : int'(setup_tag));
      judge(5, start_used, (start_sum >= 8'(TAGS)) ? int'(start_sum) : int'(start_tag));
    end
  end

  final begin
    if ($test$plusargs("tag_index_counts"))
      foreach (uses[g])
        $display("tag index: %s, %0d uses checked, highest tag %0d", names[g], uses[g], highest[g]);
  end

endmodule

bind dispatcher tag_index_check u_tag_index (
  .clk         (clk),
  .rst_n       (rst_n),
  .free_used   ((seq_state == Q_LIST) && (seq_list != 4'd10) && list_needed),
  .free_member (seq_list[3:1]),
  .list_used   ((seq_state == Q_FREE_WAIT) && ctx_back[C_SEQ]),
  .list_tag    (seq_tag),
  .end_used    (end_valid),
  .end_tag     (end_pick),
  .tx_used     ((tx_state == TX_WAIT) && ctx_back[C_TX]),
  .tx_tag      (tx_tag),
  .setup_used  (rx_fis && (rx_type == FIS_DMA_SETUP) && rxq_tag_ok),
  .setup_tag   (rx_dma_tag),
  .setup_sum   (8'(rx_member[2:0]) * 8'(MEMBER_TAGS) + 8'(rxq_tags[3:0])),
  .start_used  (rx_take && (rxq_kind == MSG_DATA_START) && rx_member_ok && read_tag_valid[rx_member[2:0]]),
  .start_tag   (rx_read_tag),
  .start_sum   (8'(rx_member[2:0]) * 8'(MEMBER_TAGS) + 8'(read_tag[rx_member[2:0]]))
);
