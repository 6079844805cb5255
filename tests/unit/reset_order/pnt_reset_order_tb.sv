// Power-up of both resets from every start state of the APB side, the core reset released first
module pnt_reset_order_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // Every start state of the APB side (9 bits) meets every start state of the core flops that
  // apb_rst_n reaches (3 bits) once. Over the 8 core states, each APB state is powered up twice at
  // each of the four phases of apb_clk and twice with each of the four lengths of the APB reset,
  // never twice with one pair, and each core state meets every pair 32 times.
  localparam int APB_STATES = 512;
  localparam int CORE_STATES = 8;
  localparam int STATES = APB_STATES * CORE_STATES;
  localparam int CASES = STATES + 2;

  function automatic int phase(int state);
    return (state % APB_STATES + state / APB_STATES) % 4;
  endfunction

  function automatic int reset_edges(int state);
    int core = state / APB_STATES;
    case ((core + core / 4 + state % APB_STATES / 4) % 4)
      0: return 3;
      1: return 4;
      2: return 5;
      default: return 8;
    endcase
  endfunction

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  int   core_period;

  // core_clk from +period_ns, and its reset pin held for the minimum of three rising edges
  initial begin
    core_period = reset_order_pkg::period_ps("period_ns", 0.94118);
    fork
      forever begin
        #(core_period / 2);
        core_clk = 1'b1;
        #(core_period - core_period / 2);
        core_clk = 1'b0;
      end
      begin
        #(3 * core_period);
        core_rst_n = 1'b1;
      end
    join_none
  end

  for (genvar state = 0; state < STATES; state++) begin : g_state
    pnt_reset_order_case #(
      .STATE       (state),
      .PHASE       (phase(state)),
      .RESET_EDGES (reset_edges(state))
    ) u_case (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n)
    );
  end

  // Twins for the probe, alike but for the length of the APB reset. Twin 0 releases it first.
  for (genvar twin = 0; twin < 2; twin++) begin : g_twin
    pnt_reset_order_case #(
      .STATE       (0),
      .PHASE       (0),
      .RESET_EDGES (twin == 0 ? 3 : 8)
    ) u_case (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n)
    );
  end

  initial begin
    wait (g_twin[0].u_case.apb_rst === 1'b1);
    wait (g_twin[0].u_case.apb_rst === 1'b0);
    sync_probe_pkg::twins_open = 1'b0;
  end

  bind pnt_sync sync_probe #(
    .WIDTH  (WIDTH),
    .STAGES (STAGES)
  ) u_probe (
    .clk   (clk),
    .d     (d),
    .stage (stage)
  );

  always @(posedge core_clk) sync_probe_pkg::core_edges++;

  // summary
  initial begin
    static int failures = 0;
    fork
      wait (reset_order_pkg::finished == CASES);
      #(2_000_000);
    join_any
    -> sync_probe_pkg::collect;
    #1;

    $display("core_clk period %0d ps, apb_clk period %0d ps, %0d cases", core_period,
             reset_order_pkg::period_ps("apb_period_ns", 8.0), CASES);
    failures += sync_probe_pkg::report();
    foreach (reset_order_pkg::failures_by_order[order]) begin
      $display("%s: %0d of %0d cases fail", order, reset_order_pkg::failures_by_order[order],
               reset_order_pkg::cases_by_order[order]);
    end
    foreach (reset_order_pkg::release_edges[edge_count]) begin
      $display("first core_clk edge out of reset after the rise of apb_rst_n: edge %0d in %0d cases", edge_count,
               reset_order_pkg::release_edges[edge_count]);
    end
    $display("start states that fail a settings check: %0d of %0d (%0d of %0d on the APB side)",
             reset_order_pkg::settings_failed_states.size(), STATES,
             reset_order_pkg::settings_failed_apb_states.size(), APB_STATES);
    $display("start states that fail in some order: %0d of %0d", reset_order_pkg::failed_states.size(), STATES);

    if (reset_order_pkg::finished != CASES) begin
      $display("FAIL only %0d of %0d cases finished", reset_order_pkg::finished, CASES);
      failures++;
    end
    failures += reset_order_pkg::failed_cases;
    $display("%0d cases, %0d failed", CASES, reset_order_pkg::failed_cases);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d", failures);
    end
    $finish;
  end

endmodule
