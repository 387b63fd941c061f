module acquisition_gating_checker (
  input logic       clk,
  input logic       rst_n,
  input logic       slot,
  input logic       acquire,
  input logic [5:0] stage_clock
);

  // A slot sampled at clk edge n opens stage j's gate in the cycle after edge n + 2j, so the
  // stage must be clocked at edge n + 1 + 2j and only then.
  localparam int STAGES = 6;
  localparam int FIRST_OFFSET = 1;
  localparam int SPACING = 2;
  localparam int DEPTH = 16;
  localparam int REPORTED = 10;

  typedef enum logic [1:0] {
    NO_SLOT,
    OTHER_SLOT,
    ACQUIRING_SLOT
  } slot_kind_t;

  int unsigned edge_count;
  int unsigned reset_edge;
  bit          armed;
  bit          reset_seen;
  slot_kind_t  kind_at [DEPTH];

  int unsigned acquiring_slots;
  int unsigned other_slots;
  int unsigned unknown_slots;
  int unsigned stage_edges;
  int unsigned on_other_slots;
  int unsigned outside_slots;
  int unsigned missed;
  int unsigned excused;
  int unsigned repeated;
  int unsigned rises [STAGES];
  int unsigned rises_seen [STAGES];

  initial begin
    foreach (kind_at[k]) begin
      kind_at[k] = NO_SLOT;
    end
    foreach (rises[j]) begin
      rises[j] = 0;
      rises_seen[j] = 0;
    end
  end

  function automatic void violation(string what, string place, int unsigned at_edge);
    if (on_other_slots + outside_slots + missed + repeated + unknown_slots <= REPORTED) begin
      $display("acquisition gating violation at %0.3f ns: %s, clk edge %0d, %s",
               $realtime, place, at_edge, what);
    end
  endfunction

  // slot kinds by the edge that samples them
  always @(posedge clk) begin
    edge_count = edge_count + 1;
    kind_at[edge_count % DEPTH] = NO_SLOT;
    if (armed && slot === 1'b1) begin
      if (acquire === 1'b1) begin
        kind_at[edge_count % DEPTH] = ACQUIRING_SLOT;
        acquiring_slots++;
      end else if (acquire === 1'b0) begin
        kind_at[edge_count % DEPTH] = OTHER_SLOT;
        other_slots++;
      end else begin
        unknown_slots++;
        violation("acquire unknown", "slot", edge_count);
      end
    end else if (armed && slot !== 1'b0) begin
      unknown_slots++;
      violation("unknown", "slot", edge_count);
    end
  end

  // a slot cut by a core reset is excused from being clocked
  always @(negedge rst_n) begin
    reset_edge = edge_count;
    reset_seen = 1'b1;
  end

  for (genvar j = 0; j < STAGES; j++) begin : g_count
    always @(posedge stage_clock[j]) begin
      rises[j]++;
    end
  end

  // each stage's rises since the last falling clk edge belong to the last rising one
  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edge = edge_count;
      reset_seen = 1'b1;
    end
    if (armed) begin
      for (int j = 0; j < STAGES; j++) begin
        int unsigned offset;
        int unsigned slot_edge;
        int unsigned count;
        slot_kind_t  kind;
        string       stage;

        offset = FIRST_OFFSET + SPACING * j;
        stage = $sformatf("stage %0d", j);
        count = rises[j] - rises_seen[j];
        stage_edges += count;
        kind = NO_SLOT;
        if (edge_count > offset) begin
          slot_edge = edge_count - offset;
          kind = kind_at[slot_edge % DEPTH];
        end

        if (count > 1) begin
          repeated++;
          violation($sformatf("%0d rises in one cycle", count), stage, edge_count);
        end
        if (count > 0 && kind == OTHER_SLOT) begin
          on_other_slots++;
          violation("clocked for a slot that does not acquire", stage, edge_count);
        end else if (count > 0 && kind == NO_SLOT) begin
          outside_slots++;
          violation("clocked at an edge of no slot", stage, edge_count);
        end else if (count == 0 && kind == ACQUIRING_SLOT) begin
          if (reset_seen && reset_edge >= slot_edge) begin
            excused++;
          end else begin
            missed++;
            violation("not clocked for an acquiring slot", stage, edge_count);
          end
        end
      end
    end
    rises_seen = rises;
    if (rst_n === 1'b0) begin
      armed = 1'b1;
    end
  end

  final begin
    string counts;

    counts = $sformatf("%0d acquiring slots, %0d other slots, %0d unknown slots, ",
                       acquiring_slots, other_slots, unknown_slots);
    counts = {counts, $sformatf("%0d stage clock edges, %0d on other slots, %0d outside slots, ",
                                stage_edges, on_other_slots, outside_slots)};
    counts = {counts, $sformatf("%0d missed, %0d repeated, %0d excused by reset",
                                missed, repeated, excused)};
    $display("acquisition gating: %s", counts);
  end

endmodule

bind ctr_acquisition acquisition_gating_checker u_gating_checker (
  .clk(clk),
  .rst_n(rst_n),
  .slot(slot),
  .acquire(acquire),
  .stage_clock({g_stage[5].stage_clock, g_stage[4].stage_clock, g_stage[3].stage_clock,
                g_stage[2].stage_clock, g_stage[1].stage_clock, g_stage[0].stage_clock})
);
