// Gated clock edges of every pnt_clock_gate per output block of the workload run

package gate_edge_pkg;

  localparam int MAX_GATES = 512;
  localparam int MAX_BLOCKS = 64;

  // window: whole output blocks from +gate_first, +gate_blocks of them
  int first = 1;
  int blocks = 17;
  int starts = 0;
  int block = -1;
  int resets = 0;
  longint window_from = -1;
  longint window_to = -1;

  int gates = 0;
  string path [MAX_GATES];
  int unsigned edges [MAX_GATES][MAX_BLOCKS];
  int unsigned clock_edges [MAX_GATES][MAX_BLOCKS];

  string stuck_request = "";
  int stuck_gates = 0;

  function automatic int add_gate(string name);
    if (gates >= MAX_GATES) $fatal(1, "gate edges: more than %0d clock gates", MAX_GATES);
    path[gates] = name;
    gates++;
    return gates - 1;
  endfunction

  // a request matches a gate whose path ends in it at a name boundary
  function automatic bit ends_with(string name, string request);
    int start;
    if (request.len() == 0 || request.len() > name.len()) return 0;
    start = name.len() - request.len();
    if (name.substr(start, name.len() - 1) != request) return 0;
    return start == 0 || name[start - 1] == ".";
  endfunction

endpackage

module gate_edge_probe (
  input logic clk,
  input logic test_enable,
  input logic gated_clk
);

  int index;

  // Path of the gate, from the probe's own name. The force is made here, on the cell's enable
  // pin, so that the RTL and the testbench stay as they are.
  initial begin
    string name;
    name = $sformatf("%m");
    for (int i = name.len() - 13; i >= 0; i--) begin
      if (name.substr(i, i + 12) == ".u_edge_probe") begin
        name = name.substr(0, i - 1);
        break;
      end
    end
    index = gate_edge_pkg::add_gate(name);

    if ($value$plusargs("gate_stuck=%s", gate_edge_pkg::stuck_request)
        && gate_edge_pkg::ends_with(name, gate_edge_pkg::stuck_request)) begin
      gate_edge_pkg::stuck_gates++;
      $display("gate edges: enable of %s forced to 1", name);
      force u_icg.ENA = 1'b1;
    end
  end

  // an edge that rises from an unknown level, as before reset, is not counted
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1 && test_enable === 1'b0 && gate_edge_pkg::block >= 0) begin
      gate_edge_pkg::edges[index][gate_edge_pkg::block]++;
    end
  end

  always @(posedge clk) begin
    if (clk === 1'b1 && gate_edge_pkg::block >= 0) gate_edge_pkg::clock_edges[index][gate_edge_pkg::block]++;
  end

endmodule

module gate_edge_window;
  timeunit 1ps;
  timeprecision 1ps;

  string counts_file = "gate_edges.txt";

  initial begin
    void'($value$plusargs("gate_first=%d", gate_edge_pkg::first));
    void'($value$plusargs("gate_blocks=%d", gate_edge_pkg::blocks));
    void'($value$plusargs("gate_counts=%s", counts_file));
    if (gate_edge_pkg::blocks < 1 || gate_edge_pkg::blocks > gate_edge_pkg::MAX_BLOCKS) begin
      $fatal(1, "gate edges: +gate_blocks=%0d is outside 1 to %0d", gate_edge_pkg::blocks,
             gate_edge_pkg::MAX_BLOCKS);
    end
  end

  // Block boundaries as the power count takes them, at the output's start of block. Blocks are
  // split 100 ps after the falling core_clk edge, because the testbench's forwarded clocks rise 150
  // to 900 ps after that edge. At 842 ps lane 3 wanders across the edge itself, and its word gates
  // would see 511 or 513 clock edges in some blocks.
  localparam int SPLIT_PS = 100;

  always @(negedge pnt_tb.core_clk) begin
    #(SPLIT_PS);
    if (pnt_tb.out_valid && pnt_tb.out_sob) gate_edge_pkg::starts++;
    if (gate_edge_pkg::starts >= gate_edge_pkg::first
        && gate_edge_pkg::starts < gate_edge_pkg::first + gate_edge_pkg::blocks) begin
      gate_edge_pkg::block = gate_edge_pkg::starts - gate_edge_pkg::first;
      if (gate_edge_pkg::window_from < 0) gate_edge_pkg::window_from = $time;
      if (!pnt_tb.core_rst_n) gate_edge_pkg::resets++;
    end else begin
      if (gate_edge_pkg::block >= 0) gate_edge_pkg::window_to = $time;
      gate_edge_pkg::block = -1;
    end
  end

  final begin
    int handle;
    handle = $fopen(counts_file, "w");
    if (handle == 0) $fatal(1, "gate edges: cannot write %s", counts_file);
    $fdisplay(handle, "window %0d %0d %0d %0d %0d", gate_edge_pkg::first, gate_edge_pkg::blocks,
              gate_edge_pkg::window_from, gate_edge_pkg::window_to, gate_edge_pkg::resets);
    $fdisplay(handle, "stuck %0d %s", gate_edge_pkg::stuck_gates,
              gate_edge_pkg::stuck_request.len() > 0 ? gate_edge_pkg::stuck_request : "-");
    for (int g = 0; g < gate_edge_pkg::gates; g++) begin
      string edges;
      string clocks;
      edges = "";
      clocks = "";
      for (int b = 0; b < gate_edge_pkg::blocks; b++) begin
        edges = {edges, $sformatf(" %0d", gate_edge_pkg::edges[g][b])};
        clocks = {clocks, $sformatf(" %0d", gate_edge_pkg::clock_edges[g][b])};
      end
      $fdisplay(handle, "gate %s", gate_edge_pkg::path[g]);
      $fdisplay(handle, "edges%s", edges);
      $fdisplay(handle, "clock%s", clocks);
    end
    $fdisplay(handle, "end %0d", gate_edge_pkg::gates);
    $fclose(handle);
  end

endmodule

bind pnt_clock_gate gate_edge_probe u_edge_probe (.*);
bind pnt_tb gate_edge_window u_gate_edge_window ();
