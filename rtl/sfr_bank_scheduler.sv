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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORTS-1:0][2:0]                       wr_stream,        // bit 0 is the write epoch
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PORTS-1:0]                            wr_accept,
  output logic [PORTS-1:0][LANES/2-1:0]               wr_pending,       // per epoch in bits 1:0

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
  localparam int EPOCHS = 2;
  localparam int SLOTS = REQUEST_SLOTS;
  localparam int GROUPS = 2;
  localparam int WRITE_GROUP = 0;
  localparam int READ_GROUP = 1;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int REQUESTER_PAIRS = PORTS * (PORTS - 1) / 2;

  // SLOT STATE
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 slot_valid;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0][BANK_BITS-1:0]  slot_bank;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0][ROW_BITS-1:0]   slot_row;
  logic [GROUPS-1:0][PORTS-1:0][PAIRS-1:0]                 slot_order;       // per slot pair j < k: j is newer
  logic [PORTS-1:0][SLOTS-1:0][WORD_BITS-1:0]              write_slot_data;
  logic [PORTS-1:0][SLOTS-1:0]                             write_slot_epoch;
  logic [PORTS-1:0][SLOTS-1:0][TAG_BITS-1:0]               read_slot_tag;
  logic [PORTS-1:0][SLOTS-1:0]                             read_slot_blocked; // bank takes a write this cycle

  // A copy of slot_valid drives the accepts alone, which leave for the far side early in the cycle.
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 slot_held;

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
        entry_accept[g][i] = !(&slot_held[g][i]);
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

  // AGE ORDER
  // One bit per slot pair j < k, set when slot j is the newer. A new entry is newer than every
  // slot it joins.
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0][SLOTS-1:0]      slot_older;       // [j][k]: slot k is older

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          for (int k = 0; k < SLOTS; k++) begin
            if (j < k)
              slot_older[g][i][j][k] = slot_order[g][i][j * (2 * SLOTS - j - 1) / 2 + k - j - 1];
            else if (k < j)
              slot_older[g][i][j][k] = !slot_order[g][i][k * (2 * SLOTS - k - 1) / 2 + j - k - 1];
            else
              slot_older[g][i][j][k] = 1'b0;
          end
        end
      end
    end
  end

  // MATCHING
  // Round 1: every requester proposes its oldest eligible slot and the highest-priority proposal
  // wins its bank. Round 2: requesters that lost propose their oldest slot on a bank that no
  // other requester proposed in round 1, with the same priority. A requester that lost round 1
  // lost to another proposal on the same bank, so only other requesters' picks need checking.
  // Each round picks at most one slot per requester, so a slot is granted when it is picked and
  // its own bank is not beaten. This keeps the per-requester result off the path to slot_valid.
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 eligible;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 eligible_second;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 pick_first;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 pick_second;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 grant_first;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 grant_second;
  logic [GROUPS-1:0][PORTS-1:0]                            won_first;
  logic [GROUPS-1:0][PORTS-1:0]                            won_second;
  logic [GROUPS-1:0][PORTS-1:0][SLOTS-1:0]                 grant_slot;

  // Same-bank bits between slots of different requesters, one set per requester pair i < k.
  // They are registered from the banks that the slots hold after this edge, so the rounds start
  // from flops. A bit is only read while both of its slots are valid, when both banks are loaded.
  logic [GROUPS-1:0][REQUESTER_PAIRS-1:0][SLOTS-1:0][SLOTS-1:0] same_bank;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < PORTS; i++) begin
        for (int k = i + 1; k < PORTS; k++) begin
          for (int j = 0; j < SLOTS; j++) begin
            for (int l = 0; l < SLOTS; l++) begin
              logic [BANK_BITS-1:0] bank_j;
              logic [BANK_BITS-1:0] bank_l;
              bank_j = entry_load[g][i][j] ? entry_bank[g][i] : slot_bank[g][i][j];
              bank_l = entry_load[g][k][l] ? entry_bank[g][k] : slot_bank[g][k][l];
              same_bank[g][i * (2 * PORTS - i - 1) / 2 + k - i - 1][j][l] <= bank_j == bank_l;
            end
          end
        end
      end
    end
  end

  function automatic logic same(input int g, input int i, input int j, input int k, input int l);
    return i < k ? same_bank[g][i * (2 * PORTS - i - 1) / 2 + k - i - 1][j][l]
                 : same_bank[g][k * (2 * PORTS - k - 1) / 2 + i - k - 1][l][j];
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
        for (int j = 0; j < SLOTS; j++) begin
          logic taken;
          logic beaten;
          taken = 1'b0;
          beaten = 1'b0;
          for (int k = 0; k < PORTS; k++) begin
            if (k != i) begin
              for (int l = 0; l < SLOTS; l++) begin
                taken |= pick_first[g][k][l] && same(g, i, j, k, l);
                beaten |= higher[g][k][i] && pick_first[g][k][l] && same(g, i, j, k, l);
              end
            end
          end
          eligible_second[g][i][j] = eligible[g][i][j] && !taken;
          grant_first[g][i][j] = pick_first[g][i][j] && !beaten;
        end
        won_first[g][i] = |grant_first[g][i];
      end

      // round 2
      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < SLOTS; j++)
          pick_second[g][i][j] = eligible_second[g][i][j]
                                 && !(|(eligible_second[g][i] & slot_older[g][i][j]));
      end

      for (int i = 0; i < PORTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          logic beaten;
          beaten = 1'b0;
          for (int k = 0; k < PORTS; k++) begin
            if (k != i) begin
              for (int l = 0; l < SLOTS; l++)
                beaten |= higher[g][k][i] && !won_first[g][k] && pick_second[g][k][l] && same(g, i, j, k, l);
            end
          end
          grant_second[g][i][j] = !won_first[g][i] && pick_second[g][i][j] && !beaten;
        end
        won_second[g][i] = |grant_second[g][i];
      end

      grant_slot[g] = grant_first[g] | grant_second[g];
    end
  end

  // SLOT UPDATE
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_held <= '0;
      priority_first <= '0;
    end else begin
      slot_valid <= (slot_valid & ~grant_slot) | entry_load;
      slot_held <= (slot_valid & ~grant_slot) | entry_load;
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
            for (int k = 0; k < SLOTS; k++) begin
              if (j < k)
                slot_order[g][i][j * (2 * SLOTS - j - 1) / 2 + k - j - 1] <= 1'b1;
              else if (k < j)
                slot_order[g][i][k * (2 * SLOTS - k - 1) / 2 + j - k - 1] <= 1'b0;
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
          write_slot_epoch[i][j] <= wr_stream[i][0];
        end
        if (entry_load[READ_GROUP][i][j])
          read_slot_tag[i][j] <= rd_tag[i];
      end
    end
  end

  // WRITE GRANT REGISTERS
  // A granted slot keeps its contents through the next cycle, because a new entry can only be
  // stored into it at the end of that cycle. Rows and words of writes are therefore selected from
  // the slots one cycle after the grant, from registers. The bank is registered at the grant from
  // the round-1 and round-2 choices instead, because the read blocking needs it early in the next
  // cycle. It is read only while write_granted is set.
  logic [PORTS-1:0][SLOTS-1:0]        write_granted_slot;
  logic [PORTS-1:0]                   write_granted;
  logic [PORTS-1:0][BANK_BITS-1:0]    write_first_bank;
  logic [PORTS-1:0][BANK_BITS-1:0]    write_second_bank;
  logic [PORTS-1:0][BANK_BITS-1:0]    write_grant_bank;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      write_first_bank[i] = '0;
      write_second_bank[i] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (pick_first[WRITE_GROUP][i][j])
          write_first_bank[i] |= slot_bank[WRITE_GROUP][i][j];
        if (pick_second[WRITE_GROUP][i][j])
          write_second_bank[i] |= slot_bank[WRITE_GROUP][i][j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_granted_slot <= '0;
      write_granted <= '0;
    end else begin
      write_granted_slot <= grant_slot[WRITE_GROUP];
      write_granted <= won_first[WRITE_GROUP] | won_second[WRITE_GROUP];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++)
      write_grant_bank[i] <= won_first[WRITE_GROUP][i] ? write_first_bank[i] : write_second_bank[i];
  end

  // WRITE SELECT
  logic [BANKS-1:0]                   bank_write_granted;
  logic [BANKS-1:0][1:0]              bank_write_writer;

  function automatic logic write_holds(input logic [BANK_BITS-1:0] bank);
    logic held;
    held = 1'b0;
    for (int i = 0; i < PORTS; i++)
      held |= write_granted[i] && write_grant_bank[i] == bank;
    return held;
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write_granted[b] = 1'b0;
      bank_write_writer[b] = '0;
      for (int i = 0; i < PORTS; i++) begin
        if (write_granted[i] && write_grant_bank[i] == BANK_BITS'(b)) begin
          bank_write_granted[b] = 1'b1;
          bank_write_writer[b] |= 2'(i);
        end
      end
    end
  end

  // WRITE BUSES
  // The bus words are held inverted. The kit's flop has only a QN output, so the buses then take
  // it directly, and the slot select in front of the registers absorbs the inversion.
  logic [PORTS-1:0][WORD_BITS-1:0]    wbus_data_n;
  logic [PORTS-1:0]                   wbus_epoch;

  assign wbus_data = ~wbus_data_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      wbus_valid <= '0;
      for (int b = 0; b < BANKS; b++)
        bank_write_sel[b] <= '0;
    end else begin
      wbus_valid <= write_granted;
      for (int b = 0; b < BANKS; b++)
        bank_write_sel[b] <= {bank_write_granted[b], bank_write_writer[b]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      logic [WORD_BITS-1:0] data;
      logic [ROW_BITS-1:0]  row;
      logic                 epoch;
      data = '0;
      row = '0;
      epoch = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (write_granted_slot[i][j]) begin
          data |= write_slot_data[i][j];
          row |= slot_row[WRITE_GROUP][i][j];
          epoch |= write_slot_epoch[i][j];
        end
      end
      if (write_granted[i]) begin
        wbus_data_n[i] <= ~data;
        wbus_row[i] <= row;
        wbus_epoch[i] <= epoch;
      end
    end
  end

  // READ BLOCKING
  // A read granted in cycle c uses the macro on the same edge as a write granted in cycle c-2,
  // so each reader slot keeps a bit for the banks that the write stage will hold.
  // Each slot compares its bank with the four write grant banks, which is shallower than a
  // select from the per-bank bits.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      logic entry_blocked;
      entry_blocked = write_holds(entry_bank[READ_GROUP][i]);
      for (int j = 0; j < SLOTS; j++) begin
        if (entry_load[READ_GROUP][i][j])
          read_slot_blocked[i][j] <= entry_blocked;
        else
          read_slot_blocked[i][j] <= write_holds(slot_bank[READ_GROUP][i][j]);
      end
    end
  end

  // READ GRANT REGISTERS
  // These stand in for a read input register at the bank, so the strobe and row leave the grant
  // cycle altogether. The bank, row and tag are taken from the round-1 and round-2 choices,
  // which settle well before the round results, and the round-1 result selects between them.
  logic [PORTS-1:0][BANK_BITS-1:0]    first_bank;
  logic [PORTS-1:0][BANK_BITS-1:0]    second_bank;
  logic [PORTS-1:0][ROW_BITS-1:0]     first_row;
  logic [PORTS-1:0][ROW_BITS-1:0]     second_row;
  logic [PORTS-1:0][TAG_BITS-1:0]     first_tag;
  logic [PORTS-1:0][TAG_BITS-1:0]     second_tag;
  logic [PORTS-1:0][ROW_BITS-1:0]     read_grant_row;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      first_bank[i] = '0;
      second_bank[i] = '0;
      first_row[i] = '0;
      second_row[i] = '0;
      first_tag[i] = '0;
      second_tag[i] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (pick_first[READ_GROUP][i][j]) begin
          first_bank[i] |= slot_bank[READ_GROUP][i][j];
          first_row[i] |= slot_row[READ_GROUP][i][j];
          first_tag[i] |= read_slot_tag[i][j];
        end
        if (pick_second[READ_GROUP][i][j]) begin
          second_bank[i] |= slot_bank[READ_GROUP][i][j];
          second_row[i] |= slot_row[READ_GROUP][i][j];
          second_tag[i] |= read_slot_tag[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      rd_grant_valid <= '0;
    else
      rd_grant_valid <= won_first[READ_GROUP] | won_second[READ_GROUP];
  end

  // The registers load every cycle, because an enable from the round-2 result would arrive late.
  // Their contents count only while rd_grant_valid is set.
  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      if (won_first[READ_GROUP][i]) begin
        rd_grant_bank[i] <= first_bank[i];
        read_grant_row[i] <= first_row[i];
        rd_grant_tag[i] <= first_tag[i];
      end else begin
        rd_grant_bank[i] <= second_bank[i];
        read_grant_row[i] <= second_row[i];
        rd_grant_tag[i] <= second_tag[i];
      end
    end
  end

  // READ STROBES
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = 1'b0;
      bank_read_row[b] = '0;
      for (int i = 0; i < PORTS; i++) begin
        if (rd_grant_valid[i] && rd_grant_bank[i] == BANK_BITS'(b)) begin
          bank_read[b] = 1'b1;
          bank_read_row[b] |= read_grant_row[i];
        end
      end
    end
  end

  // PENDING WRITES
  // A word counts from the edge that takes it into a slot until its macro edge: slot, grant
  // register, write bus, then bank input register. The register below looks one cycle ahead.
  logic [PORTS-1:0][EPOCHS-1:0] epoch_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_pending <= '0;
    end else begin
      for (int i = 0; i < PORTS; i++) begin
        for (int e = 0; e < EPOCHS; e++) begin
          logic pending;
          pending = wr_valid[i] && wr_accept[i] && wr_stream[i][0] == 1'(e);
          pending |= wbus_valid[i] && wbus_epoch[i] == 1'(e);
          for (int j = 0; j < SLOTS; j++)
            pending |= (slot_valid[WRITE_GROUP][i][j] || write_granted_slot[i][j])
                       && write_slot_epoch[i][j] == 1'(e);
          epoch_pending[i][e] <= pending;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++)
      wr_pending[i] = STREAMS'(epoch_pending[i]);
  end

  // CHECKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_checks
    a_read_not_blocked: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(bank_read[b] && $past(bank_write_sel[b][2])))
      else $error("read on bank %0d in the macro cycle of a write", b);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_checks
    for (genvar i = 0; i < PORTS; i++) begin : g_requester
      a_one_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(grant_slot[g][i]))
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
      a_one_requester: assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(bank_winners))
        else $error("bank %0d granted to two requesters of group %0d", b, g);
    end
  end

endmodule
