// Probe bound into every pnt_sync, to find synchronizers that apb_rst_n reaches and a bench leaves unforced

package sync_probe_pkg;

  int   core_edges = 0;
  event collect;

  // The two twin power-ups differ only in when apb_rst_n rises. Their probes record what each
  // synchronizer samples until the APB reset of the twin released first has ended, so a
  // difference comes from the pin through the reset logic and the core, not from the APB side.
  bit    twins_open = 1'b1;
  string twin_trace[2][string];

  int    instances[string];
  int    forced_instances[string];
  int    clock_edges[string];
  int    start_state_count[string];
  bit    start_states[string][string];

  function automatic void note_start(string name, bit known, string state, int bits);
    instances[name] = instances.exists(name) ? instances[name] + 1 : 1;
    start_state_count[name] = 1 << bits;
    if (!known) return;
    forced_instances[name] = forced_instances.exists(name) ? forced_instances[name] + 1 : 1;
    start_states[name][state] = 1'b1;
  endfunction

  function automatic void note_sync(string name, int edges, int twin, string trace);
    clock_edges[name] = edges;
    if (twin >= 0) twin_trace[twin][name] = trace;
  endfunction

  // One line per synchronizer, and the number of failures. A synchronizer needs a forced start
  // state when it runs on the APB clock (under a quarter of the core_clk edges), or when the
  // twins show that apb_rst_n reaches it. Every instance must then start known, and the sweep
  // must give it each of its start states.
  function automatic int report();
    int failures = 0;
    int reached_count = 0;

    if (twin_trace[0].num() == 0 || twin_trace[1].num() == 0) begin
      $display("FAIL the twin power-ups recorded no synchronizer");
      failures++;
    end

    foreach (instances[name]) begin
      bit    on_apb_clk = clock_edges[name] * 4 < core_edges;
      bit    reached = twin_trace[0].exists(name) && twin_trace[1].exists(name) &&
                       twin_trace[0][name] != twin_trace[1][name];
      int    forced = forced_instances.exists(name) ? forced_instances[name] : 0;
      int    seen = start_states.exists(name) ? start_states[name].num() : 0;
      string clock = on_apb_clk ? "apb_clk" : "core_clk";

      reached_count += reached;
      $display("synchronizer %s on %s: %s apb_rst_n, forced in %0d of %0d instances, %0d of %0d start states",
               name, clock, reached ? "reached by" : "not reached by", forced, instances[name], seen,
               start_state_count[name]);
      if ((on_apb_clk || reached) && forced == 0) begin
        $display("FAIL synchronizer %s on %s %shas no forced start state", name, clock,
                 reached ? "is reached by apb_rst_n and " : "");
        failures++;
      end else if (forced != 0 && forced != instances[name]) begin
        $display("FAIL synchronizer %s starts unknown in %0d instances", name, instances[name] - forced);
        failures++;
      end else if (forced != 0 && seen != start_state_count[name]) begin
        $display("FAIL synchronizer %s starts in only %0d of its %0d states", name, seen,
                 start_state_count[name]);
        failures++;
      end
    end

    // the pin drives u_apb_reset_sync directly, so the twins must find at least that one
    if (reached_count == 0) begin
      $display("FAIL the twins found no synchronizer that apb_rst_n reaches");
      failures++;
    end
    return failures;
  endfunction

endpackage

module sync_probe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input logic                         clk,
  input logic [WIDTH-1:0]             d,
  input logic [STAGES-1:0][WIDTH-1:0] stage
);

  timeunit 1ps;
  timeprecision 1ps;

  string name;
  int    twin = -1;
  int    edges = 0;
  string trace = "";

  // the path below the instance of one case, without the probe's own name
  initial begin
    name = $sformatf("%m");
    for (int i = 0; i + 7 <= name.len(); i++) begin
      if (name.substr(i, i + 6) == "g_twin[") begin
        twin = name.substr(i + 7, i + 7).atoi();
      end
      if (name.substr(i, i + 6) == "u_case.") begin
        name = name.substr(i + 7, name.len() - 1);
        break;
      end
    end
    if (name.len() > 8 && name.substr(name.len() - 8, name.len() - 1) == ".u_probe") begin
      name = name.substr(0, name.len() - 9);
    end

    // The cases force their start states at time 0 and release them at 1 ps, before any clock
    // edge, so a synchronizer that is still unknown at 2 ps was not forced.
    #2;
    sync_probe_pkg::note_start(name, !$isunknown(stage), $sformatf("%b", stage), STAGES * WIDTH);

    @(sync_probe_pkg::collect);
    sync_probe_pkg::note_sync(name, edges, twin, trace);
  end

  // what the synchronizer samples, at each change
  logic [WIDTH-1:0] sampled;

  always @(posedge clk) begin
    edges++;
    if (twin >= 0 && sync_probe_pkg::twins_open && (edges == 1 || d !== sampled)) begin
      trace = {trace, $sformatf(" %0d:%b", edges, d)};
    end
    sampled = d;
  end

endmodule
