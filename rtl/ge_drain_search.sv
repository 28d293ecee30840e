// Two-level priority search over the 128 occupancy bits of one bin bank and record bank
module ge_drain_search (
  input  logic         clk,
  input  logic         rst_n,

  // bit 16g + 4s + w: group g, slot s, way w
  input  logic [127:0] occupied,

  output logic         candidate_valid,
  output logic [6:0]   candidate_position
);

  localparam int GROUPS = 8;

  logic [GROUPS-1:0] group_any;
  logic [3:0]        group_first [GROUPS];
  logic [GROUPS-1:0] group_excluded;
  logic [GROUPS-1:0] level1_any;
  logic [3:0]        level1_first [GROUPS];
  logic [GROUPS-1:0] level2_request;
  logic              level2_found;
  logic [2:0]        level2_group;

  // Every group that holds the current candidate is left out at both levels. Its bit
  // may be cleared this cycle or next, and the occupancy that both levels see does not
  // show that yet, so a group is offered at most once in two cycles.
  always_comb begin
    group_excluded = '0;
    group_excluded[candidate_position[6:4]] = candidate_valid;
  end

  // first level, per group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |occupied[16*g +: 16];
      group_first[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (occupied[16*g + i]) begin
          group_first[g] = 4'(i);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_any <= '0;
    end else begin
      level1_any <= group_any & ~group_excluded;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      level1_first[g] <= group_first[g];
    end
  end

  // second level, across groups
  assign level2_request = level1_any & ~group_excluded;
  assign level2_found = |level2_request;

  always_comb begin
    level2_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (level2_request[g]) begin
        level2_group = 3'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= level2_found;
    end
  end

  always_ff @(posedge clk) begin
    candidate_position <= {level2_group, level1_first[level2_group]};
  end

endmodule
