// Bank scheduler: four pending slots per requester, matched to the sixteen banks in two rounds.
module sfr_bank_scheduler
  import sfr_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                                        clk,
  input  logic                                        rst,

  // WRITERS
  input  logic [PORTS-1:0]                            wr_valid,
  input  logic [PORTS-1:0][BANK_BITS-1:0]             wr_bank,
  input  logic [PORTS-1:0][ROW_BITS-1:0]              wr_row,
  input  logic [PORTS-1:0][WORD_BITS-1:0]             wr_data,
  input  logic [PORTS-1:0][2:0]                       wr_stream,
  output logic [PORTS-1:0]                            wr_accept,
  output logic [PORTS-1:0][LANES/2-1:0]               wr_pending,

  // READERS
  input  logic [PORTS-1:0]                            rd_valid,
  input  logic [PORTS-1:0][BANK_BITS-1:0]             rd_bank,
  input  logic [PORTS-1:0][ROW_BITS-1:0]              rd_row,
  input  logic [PORTS-1:0][TAG_BITS-1:0]              rd_tag,
  output logic [PORTS-1:0]                            rd_accept,

  // BANKS
  output logic [BANKS-1:0]                            bank_read,        // macro cycle, after the grant
  output logic [BANKS-1:0][ROW_BITS-1:0]              bank_read_row,
  output logic [BANKS-1:0][2:0]                       bank_write_sel,   // {valid, writer}
  output logic [PORTS-1:0]                            wbus_valid,
  output logic [PORTS-1:0][ROW_BITS-1:0]              wbus_row,
  output logic [PORTS-1:0][WORD_BITS-1:0]             wbus_data,

  // RETURN SELECT
  output logic [PORTS-1:0]                            rd_grant_valid,
  output logic [PORTS-1:0][BANK_BITS-1:0]             rd_grant_bank,
  output logic [PORTS-1:0][TAG_BITS-1:0]              rd_grant_tag
);

  localparam int STREAMS = LANES / 2;
  localparam int SLOTS = REQUEST_SLOTS;
  localparam int GROUPS = 2;
  localparam int WRITE_GROUP = 0;
  localparam int READ_GROUP = 1;

  // SLOT STATE
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 slot_valid;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0][BANK_BITS-1:0]  slot_bank;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0][ROW_BITS-1:0]   slot_row;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0][SLOTS-1:0]      slot_older;       // [j][k]: slot k is older than slot j
  logic [PORTS-1:0][SLOTS-1:0][WORD_BITS-1:0]              write_slot_data;
  logic [PORTS-1:0][SLOTS-1:0][2:0]                        write_slot_stream;
  logic [PORTS-1:0][SLOTS-1:0][TAG_BITS-1:0]               read_slot_tag;
  logic [PORTS-1:0][SLOTS-1:0]                             read_slot_blocked; // bank takes a write this cycle

  // Same-bank bits between slots of different requesters of a group, kept as registers so that
  // the match needs no bank decode. Only pairs with i < k are stored.
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0][PORTS-1:0][SLOTS-1:0] same_bank;

  // SLOT ENTRY
  logic [GROUPS-1:0][PORTS-1:0]                            entry_valid;
  logic [GROUPS-1:0][PORTS-1:0][BANK_BITS-1:0]             entry_bank;
  logic [GROUPS-1:0][PORTS-1:0][ROW_BITS-1:0]              entry_row;
  logic [GROUPS-1:0][PORTS-1:0]                            entry_accept;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 entry_load;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      entry_valid[WRITE_GROUP][i] = wr_valid[i];
      entry_bank[WRITE_GROUP][i] = wr_bank[i];
      entry_row[WRITE_GROUP][i] = wr_row[i];
      entry_valid[READ_GROUP][i] = rd_valid[i];
      entry_bank[READ_GROUP][i] = rd_bank[i];
      entry_row[READ_GROUP][i] = rd_row[i];
    end
  end

  // An entry goes into the lowest free slot. A slot granted this cycle is free only from the next.
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < PORTS; i++) begin
        logic found;
        found = 1'b0;
        entry_accept[g][i] = !(&slot_valid[g][i]);
        for (int j = 0; j < SLOTS; j++) begin
          entry_load[g][i][j] = entry_valid[g][i] && !slot_valid[g][i][j] && !found;
          found = found || !slot_valid[g][i][j];
        end
      end
    end
  end

  assign wr_accept = entry_accept[WRITE_GROUP];
  assign rd_accept = entry_accept[READ_GROUP];

  // ROTATING PRIORITY
  logic [GROUPS-1:0][1:0]                                  priority_first;
  logic [GROUPS-1:0][PORTS-1:0][PORTS-1:0]                 higher;           // [k][i]: k wins over i

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < PORTS; k++) begin
        for (int i = 0; i < PORTS; i++) begin
          logic [1:0] rank_k;
          logic [1:0] rank_i;
          rank_k = 2'(k) - priority_first[g];
          rank_i = 2'(i) - priority_first[g];
          higher[g][k][i] = rank_k < rank_i;
        end
      end
    end
  end

  // MATCHING
  // Round 1: every requester proposes its oldest eligible slot and the highest-priority proposal
  // wins its bank. Round 2: requesters that lost propose their oldest slot on a bank that no
  // other requester proposed in round 1, with the same priority. A requester that lost round 1
  // lost to another proposal on the same bank, so only other requesters' picks need checking.
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 eligible;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 eligible_second;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 pick_first;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 pick_second;
  logic [GROUPS-1:0][PORTS-1:0]                            won_first;
  logic [GROUPS-1:0][PORTS-1:0]                            won_second;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 grant_slot;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0][BANKS-1:0]      slot_bank_mask;

  function automatic logic same(input int g, input int i, input int j, input int k, input int l);
    return i < k ? same_bank[g][i][j][k][l] : same_bank[g][k][l][i][j];
  endfunction

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      eligible[WRITE_GROUP][i] = slot_valid[WRITE_GROUP][i];
      eligible[READ_GROUP][i] = slot_valid[READ_GROUP][i] & ~read_slot_blocked[i];
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin

      // round 1
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < SLOTS; j++)
          pick_first[g][i][j] = eligible[g][i][j] && !(|(eligible[g][i] & slot_older[g][i][j]));
      end

      for (int i = 0; i < PORTS; i++) begin
        logic beaten;
        beaten = 1'b0;
        for (int k = 0; k < PORTS; k++) begin
          if (k != i) begin
            for (int j = 0; j < SLOTS; j++) begin
              for (int l = 0; l < SLOTS; l++)
                beaten |= higher[g][k][i] && pick_first[g][i][j] && pick_first[g][k][l] && same(g, i, j, k, l);
            end
          end
        end
        won_first[g][i] = (|pick_first[g][i]) && !beaten;
      end

      // round 2
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          logic taken;
          taken = 1'b0;
          for (int k = 0; k < PORTS; k++) begin
            if (k != i) begin
              for (int l = 0; l < SLOTS; l++)
                taken |= pick_first[g][k][l] && same(g, i, j, k, l);
            end
          end
          eligible_second[g][i][j] = eligible[g][i][j] && !taken;
        end
        for (int j = 0; j < SLOTS; j++)
          pick_second[g][i][j] = eligible_second[g][i][j]
                                 && !(|(eligible_second[g][i] & slot_older[g][i][j]));
      end

      for (int i = 0; i < PORTS; i++) begin
        logic beaten;
        beaten = 1'b0;
        for (int k = 0; k < PORTS; k++) begin
          if (k != i) begin
            for (int j = 0; j < SLOTS; j++) begin
              for (int l = 0; l < SLOTS; l++)
                beaten |= higher[g][k][i] && !won_first[g][k]
                          && pick_second[g][i][j] && pick_second[g][k][l] && same(g, i, j, k, l);
            end
          end
        end
        won_second[g][i] = !won_first[g][i] && (|pick_second[g][i]) && !beaten;
      end

      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < SLOTS; j++)
          grant_slot[g][i][j] = (won_first[g][i] && pick_first[g][i][j])
                                || (won_second[g][i] && pick_second[g][i][j]);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < SLOTS; j++)
          slot_bank_mask[g][i][j] = BANKS'(1) << slot_bank[g][i][j];
      end
    end
  end

  // SLOT UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      priority_first <= '0;
    end else begin
      slot_valid <= (slot_valid & ~grant_slot) | entry_load;
      for (int g = 0; g < GROUPS; g++)
        priority_first[g] <= priority_first[g] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (entry_load[g][i][j]) begin
            slot_bank[g][i][j] <= entry_bank[g][i];
            slot_row[g][i][j] <= entry_row[g][i];
            slot_older[g][i][j] <= ~(SLOTS'(1) << j);
            for (int k = 0; k < SLOTS; k++) begin
              if (k != j)
                slot_older[g][i][k][j] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // The compares do not wait for the slot choice, which selects among them at the end.
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          for (int k = i + 1; k < PORTS; k++) begin
            for (int l = 0; l < SLOTS; l++) begin
              logic entries_equal;
              logic entry_equals_other;
              logic other_equals_entry;
              entries_equal = entry_bank[g][i] == entry_bank[g][k];
              entry_equals_other = entry_bank[g][i] == slot_bank[g][k][l];
              other_equals_entry = slot_bank[g][i][j] == entry_bank[g][k];
              if (entry_load[g][i][j] && entry_load[g][k][l])
                same_bank[g][i][j][k][l] <= entries_equal;
              else if (entry_load[g][i][j])
                same_bank[g][i][j][k][l] <= entry_equals_other;
              else if (entry_load[g][k][l])
                same_bank[g][i][j][k][l] <= other_equals_entry;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (entry_load[WRITE_GROUP][i][j]) begin
          write_slot_data[i][j] <= wr_data[i];
          write_slot_stream[i][j] <= wr_stream[i];
        end
        if (entry_load[READ_GROUP][i][j])
          read_slot_tag[i][j] <= rd_tag[i];
      end
    end
  end

  // GRANT REGISTERS
  // A granted slot keeps its contents through the next cycle, because a new entry can only be
  // stored into it at the end of that cycle. Rows, tags and write words are therefore selected
  // from the slots one cycle after the grant, from registers.
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 granted_slot;
  logic [GROUPS-1:0][PORTS-1:0]                            granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      granted_slot <= '0;
      granted <= '0;
    end else begin
      granted_slot <= grant_slot;
      for (int g = 0; g < GROUPS; g++)
        granted[g] <= won_first[g] | won_second[g];
    end
  end

  // WRITE SELECT
  logic [BANKS-1:0]                   bank_write_granted;
  logic [BANKS-1:0][1:0]              bank_write_writer;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write_granted[b] = 1'b0;
      bank_write_writer[b] = '0;
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (granted_slot[WRITE_GROUP][i][j] && slot_bank_mask[WRITE_GROUP][i][j][b]) begin
            bank_write_granted[b] = 1'b1;
            bank_write_writer[b] |= 2'(i);
          end
        end
      end
    end
  end

  // WRITE BUSES
  logic [PORTS-1:0][2:0]              wbus_stream;

  always_ff @(posedge clk) begin
    if (rst) begin
      wbus_valid <= '0;
      for (int b = 0; b < BANKS; b++)
        bank_write_sel[b] <= '0;
    end else begin
      wbus_valid <= granted[WRITE_GROUP];
      for (int b = 0; b < BANKS; b++)
        bank_write_sel[b] <= {bank_write_granted[b], bank_write_writer[b]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      logic [WORD_BITS-1:0] data;
      logic [ROW_BITS-1:0]  row;
      logic [2:0]           stream;
      data = '0;
      row = '0;
      stream = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (granted_slot[WRITE_GROUP][i][j]) begin
          data |= write_slot_data[i][j];
          row |= slot_row[WRITE_GROUP][i][j];
          stream |= write_slot_stream[i][j];
        end
      end
      if (granted[WRITE_GROUP][i]) begin
        wbus_data[i] <= data;
        wbus_row[i] <= row;
        wbus_stream[i] <= stream;
      end
    end
  end

  // READ BLOCKING
  // A read granted in cycle c uses the macro on the same edge as a write granted in cycle c-2,
  // so each reader slot keeps a bit for the banks that the write stage will hold.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      logic entry_blocked;
      entry_blocked = bank_write_granted[entry_bank[READ_GROUP][i]];
      for (int j = 0; j < SLOTS; j++) begin
        if (entry_load[READ_GROUP][i][j])
          read_slot_blocked[i][j] <= entry_blocked;
        else
          read_slot_blocked[i][j] <= bank_write_granted[slot_bank[READ_GROUP][i][j]];
      end
    end
  end

  // READ STROBES, ROWS AND GRANTS
  // These stand in for a read input register at the bank: the grant and the slot contents are
  // registers through the macro cycle, so the strobe and row leave the grant cycle altogether.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = 1'b0;
      bank_read_row[b] = '0;
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (granted_slot[READ_GROUP][i][j] && slot_bank_mask[READ_GROUP][i][j][b]) begin
            bank_read[b] = 1'b1;
            bank_read_row[b] |= slot_row[READ_GROUP][i][j];
          end
        end
      end
    end
    for (int i = 0; i < PORTS; i++) begin
      rd_grant_valid[i] = granted[READ_GROUP][i];
      rd_grant_bank[i] = '0;
      rd_grant_tag[i] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (granted_slot[READ_GROUP][i][j]) begin
          rd_grant_bank[i] |= slot_bank[READ_GROUP][i][j];
          rd_grant_tag[i] |= read_slot_tag[i][j];
        end
      end
    end
  end

  // PENDING WRITES
  // A word counts from the edge that takes it into a slot until its macro edge: slot, grant
  // register, write bus, then bank input register. The register below looks one cycle ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_pending <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        for (int s = 0; s < STREAMS; s++) begin
          logic pending;
          pending = wr_valid[i] && wr_accept[i] && wr_stream[i] == 3'(s);
          pending |= wbus_valid[i] && wbus_stream[i] == 3'(s);
          for (int j = 0; j < SLOTS; j++)
            pending |= (slot_valid[WRITE_GROUP][i][j] || granted_slot[WRITE_GROUP][i][j])
                       && write_slot_stream[i][j] == 3'(s);
          wr_pending[i][s] <= pending;
        end
      end
    end
  end

  // CHECKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_checks
    a_read_not_blocked: assert property (@(posedge clk) disable iff (rst)
      !(bank_read[b] && $past(bank_write_sel[b][2])))
      else $error("read on bank %0d in the macro cycle of a write", b);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_checks
    for (genvar i = 0; i < PORTS; i++) begin : g_requester
      a_one_slot: assert property (@(posedge clk) disable iff (rst) $onehot0(grant_slot[g][i]))
        else $error("requester %0d of group %0d granted two slots", i, g);
    end
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [PORTS-1:0] bank_winners;
      always_comb begin
        for (int i = 0; i < PORTS; i++) begin
          bank_winners[i] = 1'b0;
          for (int j = 0; j < SLOTS; j++)
            bank_winners[i] |= grant_slot[g][i][j] && slot_bank[g][i][j] == BANK_BITS'(b);
        end
      end
      a_one_requester: assert property (@(posedge clk) disable iff (rst) $onehot0(bank_winners))
        else $error("bank %0d granted to two requesters of group %0d", b, g);
    end
  end

endmodule
