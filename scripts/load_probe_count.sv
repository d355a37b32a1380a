module load_probe_count #(
  parameter int WIDTH = 1,
  parameter int ID = 0
) (
  input logic             clock,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  real from_ns;
  real to_ns;
  string path;
  longint edges;
  longint enabled;
  longint changes;
  longint toggles;
  longint idle_toggles;
  longint unknown;
  logic [WIDTH-1:0] last;
  logic last_known;

  initial begin
    if (!$value$plusargs("probe_from_ns=%f", from_ns) || !$value$plusargs("probe_to_ns=%f", to_ns)
        || !$value$plusargs("probe_counts=%s", path)) begin
      $display("load_probe: FAIL +probe_from_ns, +probe_to_ns and +probe_counts are needed");
      $finish;
    end
    edges = 0;
    enabled = 0;
    changes = 0;
    toggles = 0;
    idle_toggles = 0;
    unknown = 0;
    last_known = 1'b0;
  end

  // sampled ahead of the registers' own update at this edge
  always @(posedge clock) begin
    if ($realtime > from_ns && $realtime <= to_ns) begin
      edges++;
      if (enable === 1'b1) enabled++;
      if ($isunknown(value) || $isunknown(enable)) begin
        unknown++;
      end else if (last_known) begin
        if (value != last) changes++;
        toggles += $countones(value ^ last);
        if (enable !== 1'b1) idle_toggles += $countones(value ^ last);
      end
    end
    last <= value;
    last_known <= !$isunknown(value);
  end

  final begin
    int stream;
    stream = $fopen(path, "a");
    $fdisplay(stream, "%0d %0d %0d %0d %0d %0d %0d", ID, edges, enabled, changes, toggles, idle_toggles, unknown);
    $fclose(stream);
  end

endmodule
