// Probe bound into every pnt_clock_gate of a unit testbench

package gate_probe_pkg;

  int gates = 0;
  int stuck_gates = 0;
  int scanned_gates = 0;
  int scan_misses = 0;
  int edges [string];

  // Every probe must have passed the clock in scan shift, with no edge held.
  function automatic int scan_faults(int expected_gates);
    int faults = 0;
    if (gates != expected_gates) begin
      $display("gate probe: %0d clock gates bound, %0d expected", gates, expected_gates);
      faults++;
    end
    if (scanned_gates != gates) begin
      $display("gate probe: %0d of %0d clock gates passed the clock with scan_en at 1", scanned_gates, gates);
      faults++;
    end
    if (scan_misses != 0) begin
      $display("gate probe: %0d clock edges held with scan_en at 1", scan_misses);
      faults++;
    end
    return faults;
  endfunction

  // a requested fault that matches no gate must not pass for a caught one
  function automatic int stuck_faults();
    string request;
    if ($value$plusargs("stuck=%s", request) && stuck_gates == 0) begin
      $display("gate probe: no clock gate matches +stuck=%s", request);
      return 1;
    end
    return 0;
  endfunction

  // Edges that a gate passed with scan_en at 0, summed over the gates whose path ends in suffix.
  // A load share far above the one the unit description gives shows an enable that is too wide,
  // even where the registers behind it would take the same value again.
  function automatic int edges_of(string suffix);
    int total = 0;
    foreach (edges[gate]) begin
      if (suffix.len() <= gate.len() && gate.substr(gate.len() - suffix.len(), gate.len() - 1) == suffix) begin
        total += edges[gate];
      end
    end
    return total;
  endfunction

  function automatic int edge_faults(string suffix, int limit);
    int total;
    total = edges_of(suffix);
    if (total > limit) begin
      $display("gate probe: gates ending in %s passed %0d edges, at most %0d expected", suffix, total, limit);
      return 1;
    end
    return 0;
  endfunction

endpackage

module gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  string gate;
  int    scan_edges = 0;

  // The path is taken from the probe's own name. +stuck=SUFFIX:MODE matches every gate whose path
  // ends in SUFFIX, and MODE 0 or 1 holds the cell's enable there, while MODE scan holds its test
  // enable at 0.
  initial begin
    string request;
    string suffix;
    string mode;
    int    colon;
    gate = $sformatf("%m");
    for (int i = gate.len() - 8; i >= 0; i--) begin
      if (gate.substr(i, i + 7) == ".u_probe") begin
        gate = gate.substr(0, i - 1);
        break;
      end
    end
    gate_probe_pkg::gates++;
    gate_probe_pkg::edges[gate] = 0;
    if ($test$plusargs("list_gates")) $display("gate %s", gate);

    if ($value$plusargs("stuck=%s", request)) begin
      colon = -1;
      for (int i = 0; i < request.len(); i++) begin
        if (request[i] == ":") colon = i;
      end
      if (colon > 0) begin
        suffix = request.substr(0, colon - 1);
        mode = request.substr(colon + 1, request.len() - 1);
        if (suffix.len() <= gate.len() && gate.substr(gate.len() - suffix.len(), gate.len() - 1) == suffix
            && (suffix.len() == gate.len() || gate[gate.len() - suffix.len() - 1] == ".")) begin
          gate_probe_pkg::stuck_gates++;
          $display("gate probe: %s held, %s", gate, mode);
          if (mode == "0") force u_icg.ENA = 1'b0;
          if (mode == "1") force u_icg.ENA = 1'b1;
          if (mode == "scan") force u_icg.SE = 1'b0;
        end
      end
    end
  end

  // scan shift: an edge whose low phase had scan_en at 1 must reach the gate's output
  logic test_low = 1'b0;
  logic expect_edge = 1'b0;
  logic gated_rose = 1'b0;

  // a rise to an unknown level, as before the first edge of a reset, is not counted
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      gated_rose = 1'b1;
      if (!test_low && test_enable === 1'b0) gate_probe_pkg::edges[gate]++;
    end
  end

  always @(posedge clk) begin
    expect_edge = test_low && test_enable === 1'b1;
  end

  always @(negedge clk) begin
    if (expect_edge) begin
      if (gated_rose) begin
        if (scan_edges == 0) gate_probe_pkg::scanned_gates++;
        scan_edges++;
      end else begin
        gate_probe_pkg::scan_misses++;
        if (gate_probe_pkg::scan_misses <= 5) $display("gate probe: %s held a clock edge with scan_en at 1", gate);
      end
    end
    expect_edge = 1'b0;
    gated_rose = 1'b0;
    test_low = test_enable === 1'b1;
  end

endmodule
