// Probe bound into every pnt_sync, to find the APB side's synchronizers that a bench leaves unforced

package sync_probe_pkg;

  int    core_edges = 0;
  string forced[$];
  int    unforced[string];
  event  collect;

  // A synchronizer is on the APB side when its clock had under a quarter of the core_clk edges.
  function automatic void note_sync(string name, int edges);
    if (edges * 4 >= core_edges) return;
    foreach (forced[index]) begin
      if (forced[index] == name) return;
    end
    unforced[name] = edges;
  endfunction

endpackage

module sync_probe (
  input logic clk
);

  string name;
  int    edges = 0;

  // the path below the instance of one case, without the probe's own name
  initial begin
    name = $sformatf("%m");
    for (int i = 0; i + 7 <= name.len(); i++) begin
      if (name.substr(i, i + 6) == "u_case.") begin
        name = name.substr(i + 7, name.len() - 1);
        break;
      end
    end
    if (name.len() > 8 && name.substr(name.len() - 8, name.len() - 1) == ".u_probe") begin
      name = name.substr(0, name.len() - 9);
    end
    @(sync_probe_pkg::collect);
    sync_probe_pkg::note_sync(name, edges);
  end

  always @(posedge clk) edges++;

endmodule
