// Free chunk maps, per-port chunk offers and the chunk link table.
module sfr_chunk_pool
  import sfr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  output logic [PORTS-1:0]            alloc_valid,
  output logic [PORTS-1:0][6:0]       alloc_chunk,
  input  logic [PORTS-1:0]            alloc_take,
  input  logic [PORTS-1:0]            chunk_need,        // the port's next word may take a chunk

  input  logic [PORTS-1:0]            link_write,
  input  logic [PORTS-1:0][6:0]       link_from,
  input  logic [PORTS-1:0][6:0]       link_to,

  input  logic [PORTS-1:0]            free_valid,
  input  logic [PORTS-1:0][6:0]       free_chunk,

  input  logic [PORTS-1:0]            link_read_valid,   // held until link_read_done
  input  logic [PORTS-1:0][6:0]       link_read_chunk,
  output logic [PORTS-1:0]            link_read_done,
  output logic [6:0]                  link_read_next,    // shared by all drains

  output logic [7:0]                  free_count
);

  localparam int MAP_CHUNKS = CHUNKS / PORTS;
  localparam int MAP_TURN = BANKS / PORTS;

  // FREE MAPS
  // A map hands out its free chunks in turn, starting after the one it gave last. Short frames use
  // only the first banks of their chunk, and taking the lowest free chunk each time kept a port's
  // frames on a few banks. Bit j of map m stands for chunk 32m + (j + 4m) mod 32, which sets the
  // first chunk of each map after a reset.

  function automatic logic [6:0] map_chunk(input int map, input logic [4:0] position);
    return {2'(map), position + 5'(MAP_TURN * map)};
  endfunction

  logic [PORTS-1:0][MAP_CHUNKS-1:0] free_map;
  logic [PORTS-1:0]                 map_ready;
  logic [PORTS-1:0][4:0]            map_first;
  logic [PORTS-1:0][4:0]            map_turn;     // first bit to search from

  always_comb begin
    for (int map = 0; map < PORTS; map++) begin
      logic [MAP_CHUNKS-1:0] ahead;
      logic                  found;
      ahead = free_map[map] & ~((MAP_CHUNKS'(1) << map_turn[map]) - 1'b1);
      map_ready[map] = free_map[map] != '0;
      map_first[map] = '0;
      found = 1'b0;
      for (int index = 0; index < MAP_CHUNKS; index++) begin
        if (ahead[index] && !found) begin
          map_first[map] = 5'(index);
          found = 1'b1;
        end
      end
      for (int index = 0; index < MAP_CHUNKS; index++) begin
        if (free_map[map][index] && !found) begin
          map_first[map] = 5'(index);
          found = 1'b1;
        end
      end
    end
  end

  // OFFERS
  // Each port holds up to two chunks taken out of the maps, so a take never waits for a search.

  logic [PORTS-1:0][1:0]      offer_valid;   // entry 1 valid only with entry 0
  logic [PORTS-1:0][1:0][6:0] offer_chunk;
  logic [PORTS-1:0]           wants;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      wants[port] = !offer_valid[port][1];
      alloc_valid[port] = offer_valid[port][0];
      alloc_chunk[port] = offer_chunk[port][0];
    end
  end

  // MAP SERVICE
  // A map serves its own port first, otherwise the next port after it that has no chunks of its own.

  logic [PORTS-1:0][PORTS-1:0] serves;      // [map][port]
  logic [PORTS-1:0][PORTS-1:0] granted;     // [port][map]
  logic [PORTS-1:0]            picked;      // per map
  logic [PORTS-1:0]            refill;      // per port
  logic [PORTS-1:0][6:0]       refill_chunk;

  always_comb begin
    serves = '0;
    for (int map = 0; map < PORTS; map++) begin
      if (map_ready[map]) begin
        if (wants[map]) begin
          serves[map][map] = 1'b1;
        end else begin
          for (int step = PORTS - 1; step >= 1; step--) begin
            if (wants[(map + step) % PORTS] && !map_ready[(map + step) % PORTS]) begin
              serves[map] = '0;
              serves[map][(map + step) % PORTS] = 1'b1;
            end
          end
        end
      end
    end

    granted = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (serves[port][port]) begin
        granted[port][port] = 1'b1;
      end else begin
        for (int step = PORTS - 1; step >= 1; step--) begin
          if (serves[(port + step) % PORTS][port]) begin
            granted[port] = '0;
            granted[port][(port + step) % PORTS] = 1'b1;
          end
        end
      end
    end

    picked = '0;
    refill = '0;
    refill_chunk = '0;
    for (int port = 0; port < PORTS; port++) begin
      for (int map = 0; map < PORTS; map++) begin
        if (granted[port][map]) begin
          picked[map] = 1'b1;
          refill[port] = 1'b1;
          refill_chunk[port] = map_chunk(map, map_first[map]);
        end
      end
    end
  end

  // LENDING
  // Once every map is empty, the only free chunks are those held ahead. A port whose next word may
  // start a chunk, and that holds none after this cycle's take, borrows one for the next cycle from
  // a port that holds more than its takes in this cycle and the next need.

  localparam int ENTRIES = 2 * PORTS;   // second entries of ports 0 to 3, then first entries

  logic                          maps_empty;
  logic [PORTS-1:0]              need_now;
  logic [ENTRIES-1:0]            spare;
  logic [PORTS-1:0]              borrows;
  logic [ENTRIES-1:0]            lent_away;
  logic [PORTS-1:0]              lent;
  logic [PORTS-1:0][6:0]         lent_chunk;

  always_ff @(posedge clk) begin
    if (rst) begin
      need_now <= '0;
    end else begin
      need_now <= chunk_need;
    end
  end

  // A borrower has nothing to lend, so with three borrowers only one port can lend, and at most
  // two chunks are lent a cycle: the first spare entry to the first borrower, the second to the
  // second.
  always_comb begin
    logic [ENTRIES-1:0] first_spare;
    logic [ENTRIES-1:0] second_spare;
    logic [PORTS-1:0]   first_borrower;
    logic [PORTS-1:0]   second_borrower;
    logic               one_before;
    logic               two_before;
    logic [6:0]         first_chunk;
    logic [6:0]         second_chunk;

    maps_empty = map_ready == '0;
    for (int port = 0; port < PORTS; port++) begin
      spare[port] = maps_empty && offer_valid[port][1] && !(need_now[port] && chunk_need[port]);
      spare[PORTS + port] = maps_empty && offer_valid[port][0] && !need_now[port] && !chunk_need[port];
      borrows[port] = maps_empty && chunk_need[port]
        && !(need_now[port] ? offer_valid[port][1] : offer_valid[port][0]);
    end

    one_before = 1'b0;
    two_before = 1'b0;
    first_chunk = '0;
    second_chunk = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      first_spare[entry] = spare[entry] && !one_before;
      second_spare[entry] = spare[entry] && one_before && !two_before;
      two_before = two_before || (one_before && spare[entry]);
      one_before = one_before || spare[entry];
      if (first_spare[entry]) begin
        first_chunk = entry < PORTS ? offer_chunk[entry % PORTS][1] : offer_chunk[entry % PORTS][0];
      end
      if (second_spare[entry]) begin
        second_chunk = entry < PORTS ? offer_chunk[entry % PORTS][1] : offer_chunk[entry % PORTS][0];
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      first_borrower[port] = borrows[port] && (borrows & PORTS'((1 << port) - 1)) == '0;
      second_borrower[port] = borrows[port] && $countones(borrows & PORTS'((1 << port) - 1)) == 1;
      lent[port] = (first_borrower[port] && one_before) || (second_borrower[port] && two_before);
      lent_chunk[port] = first_borrower[port] ? first_chunk : second_chunk;
    end
    lent_away = (first_spare & {ENTRIES{borrows != '0}})
      | (second_spare & {ENTRIES{$countones(borrows) > 1}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        logic [1:0]      valid;
        logic [1:0][6:0] chunk;
        logic            keep_first;
        logic            keep_second;
        keep_first = offer_valid[port][0] && !alloc_take[port] && !lent_away[PORTS + port];
        keep_second = offer_valid[port][1] && !lent_away[port];
        valid = '0;
        chunk = offer_chunk[port];
        if (keep_first) begin
          valid[0] = 1'b1;
          valid[1] = keep_second;
        end else if (keep_second) begin
          valid[0] = 1'b1;
          chunk[0] = offer_chunk[port][1];
        end
        if (lent[port]) begin
          if (!valid[0]) begin
            valid[0] = 1'b1;
            chunk[0] = lent_chunk[port];
          end else begin
            valid[1] = 1'b1;
            chunk[1] = lent_chunk[port];
          end
        end
        if (refill[port]) begin
          if (!valid[0]) begin
            valid[0] = 1'b1;
            chunk[0] = refill_chunk[port];
          end else begin
            valid[1] = 1'b1;
            chunk[1] = refill_chunk[port];
          end
        end
        offer_valid[port] <= valid;
        offer_chunk[port] <= chunk;
      end
    end
  end

  // FREES
  // Frees are registered first because they come from the far side of the buffer field.

  logic [PORTS-1:0]      release_valid;
  logic [PORTS-1:0][6:0] release_chunk;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= '0;
    end else begin
      release_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_chunk <= free_chunk;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      map_turn <= '0;
    end else begin
      for (int map = 0; map < PORTS; map++) begin
        if (picked[map]) begin
          map_turn[map] <= map_first[map] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
    end else begin
      for (int map = 0; map < PORTS; map++) begin
        for (int index = 0; index < MAP_CHUNKS; index++) begin
          logic released;
          released = 1'b0;
          for (int port = 0; port < PORTS; port++) begin
            if (release_valid[port] && release_chunk[port] == map_chunk(map, 5'(index))) begin
              released = 1'b1;
            end
          end
          if (released) begin
            free_map[map][index] <= 1'b1;
          end else if (picked[map] && map_first[map] == 5'(index)) begin
            free_map[map][index] <= 1'b0;
          end
        end
      end
    end
  end

  // FREE COUNT
  // Offered chunks still count as free. The takes are registered like the frees, so the count
  // follows both two cycles later.

  logic [PORTS-1:0] taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
    end else begin
      taken <= alloc_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 8'(CHUNKS);
    end else begin
      logic [7:0] count;
      count = free_count;
      for (int port = 0; port < PORTS; port++) begin
        count = count + 8'(release_valid[port]) - 8'(taken[port]);
      end
      free_count <= count;
    end
  end

  // LINK TABLE
  // Writes are registered on arrival, long before any drain reads the entry. An entry holds the
  // next chunk's index in its map and one flag for each of maps 1 to 3. Synthesis gates the clock
  // of sets of eight bits or more, so such an entry gets a clock gate where a seven-bit entry
  // would need a hold multiplexer on every bit.

  logic [PORTS-1:0]      store_valid;
  logic [PORTS-1:0][6:0] store_from;
  logic [PORTS-1:0][7:0] store_to;      // {map is 3, 2, 1, index in map}
  logic [7:0]            link_table [CHUNKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= '0;
    end else begin
      store_valid <= link_write;
    end
  end

  always_ff @(posedge clk) begin
    store_from <= link_from;
    for (int port = 0; port < PORTS; port++) begin
      store_to[port] <= {link_to[port][6:5] == 2'd3, link_to[port][6:5] == 2'd2, link_to[port][6:5] == 2'd1,
                         link_to[port][4:0]};
    end
  end

  // Two ports never write the same entry, so the write data is an OR of the hits.
  always_ff @(posedge clk) begin
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      logic       hit;
      logic [7:0] value;
      hit = 1'b0;
      value = '0;
      for (int port = 0; port < PORTS; port++) begin
        if (store_valid[port] && store_from[port] == 7'(chunk)) begin
          hit = 1'b1;
          value = value | store_to[port];
        end
      end
      if (hit) begin
        link_table[chunk] <= value;
      end
    end
  end

  // LINK READS
  // All drains share one registered read port, taken in rotating order. The granted chunk is
  // registered before the table read, so a request waits at most three cycles for its turn and
  // gets its answer two cycles after the grant. The chunk is held as two one-hot selects, of a
  // group of 16 entries and of the entry in the group, so the table read is a plain AND-OR.

  logic [PORTS-1:0] read_request;
  logic [PORTS-1:0] read_grant;
  logic [PORTS-1:0] read_owner;     // granted last cycle, table read this cycle
  logic [1:0]       read_turn;
  logic [7:0]       read_group;
  logic [15:0]      read_member;

  // A request stays up until its answer is seen, so the two cycles after its grant are masked.
  assign read_request = link_read_valid & ~read_owner & ~link_read_done;

  always_comb begin
    read_grant = '0;
    for (int step = PORTS - 1; step >= 0; step--) begin
      if (read_request[2'(read_turn + 2'(step))]) begin
        read_grant = '0;
        read_grant[2'(read_turn + 2'(step))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_owner <= '0;
      link_read_done <= '0;
      read_turn <= '0;
    end else begin
      read_owner <= read_grant;
      link_read_done <= read_owner;
      for (int port = 0; port < PORTS; port++) begin
        if (read_grant[port]) begin
          read_turn <= 2'(port + 1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [7:0]  group;
    logic [15:0] member;
    group = '0;
    member = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (read_grant[port]) begin
        group = group | (8'(1) << link_read_chunk[port][6:4]);
        member = member | (16'(1) << link_read_chunk[port][3:0]);
      end
    end
    if (read_grant != '0) begin
      read_group <= group;
      read_member <= member;
    end
  end

  always_ff @(posedge clk) begin
    if (read_owner != '0) begin
      logic [7:0] entry;
      entry = '0;
      for (int group = 0; group < 8; group++) begin
        logic [7:0] group_entry;
        group_entry = '0;
        for (int member = 0; member < 16; member++) begin
          if (read_member[member]) begin
            group_entry = group_entry | link_table[16 * group + member];
          end
        end
        if (read_group[group]) begin
          entry = entry | group_entry;
        end
      end
      link_read_next <= {entry[7] | entry[6], entry[7] | entry[5], entry[4:0]};
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int port = 0; port < PORTS; port++) begin
        logic [1:0] map;
        logic [4:0] position;
        map = release_chunk[port][6:5];
        position = release_chunk[port][4:0] - 5'(MAP_TURN * int'(map));
        assert (!release_valid[port] || !free_map[map][position])
          else $error("chunk %0d freed while free", release_chunk[port]);
        assert (!alloc_take[port] || offer_valid[port][0])
          else $error("port %0d took a chunk that was not offered", port);
        assert (!alloc_take[port] || need_now[port])
          else $error("port %0d took a chunk without a forecast need", port);
      end
      for (int entry = 0; entry < 2 * PORTS; entry++) begin
        for (int other = entry + 1; other < 2 * PORTS; other++) begin
          assert (!offer_valid[entry / 2][entry % 2] || !offer_valid[other / 2][other % 2]
                  || offer_chunk[entry / 2][entry % 2] != offer_chunk[other / 2][other % 2])
            else $error("chunk %0d offered twice", offer_chunk[entry / 2][entry % 2]);
        end
      end
    end
  end

endmodule
