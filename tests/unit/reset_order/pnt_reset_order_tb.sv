// Power-up of both resets from every start state of the APB side, the core reset released first
module pnt_reset_order_tb;

  timeunit 1ps;
  timeprecision 1ps;

  // Every start state of the APB side is powered up at four phases of apb_clk, and with each of the
  // four lengths of the APB reset once, so that every length meets every phase on 128 states.
  localparam int STATES = 512;
  localparam int PHASES = 4;
  localparam int CASES = STATES * PHASES;

  function automatic int reset_edges(int state, int phase);
    case ((state + phase) % 4)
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
    for (genvar phase = 0; phase < PHASES; phase++) begin : g_phase
      pnt_reset_order_case #(
        .STATE       (state),
        .PHASE       (phase),
        .RESET_EDGES (reset_edges(state, phase))
      ) u_case (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n)
      );
    end
  end

  bind pnt_sync sync_probe u_probe (.clk (clk));

  always @(posedge core_clk) sync_probe_pkg::core_edges++;

  // summary
  initial begin
    static int failures = 0;
    sync_probe_pkg::forced = '{"u_reset.u_apb_reset_sync", "u_regs.u_busy_sync", "u_regs.u_config_request_sync",
                               "u_regs.u_status_request_sync"};
    fork
      wait (reset_order_pkg::finished == CASES);
      #(2_000_000);
    join_any
    -> sync_probe_pkg::collect;
    #1;

    $display("core_clk period %0d ps, apb_clk period %0d ps, %0d cases", core_period,
             reset_order_pkg::period_ps("apb_period_ns", 8.0), CASES);
    foreach (reset_order_pkg::failures_by_order[order]) begin
      $display("%s: %0d of %0d start states fail", order, reset_order_pkg::failures_by_order[order], STATES / 4);
    end
    $display("start states that fail in some order: %0d of %0d", reset_order_pkg::failed_states.size(), STATES);

    if (reset_order_pkg::finished != CASES) begin
      $display("FAIL only %0d of %0d cases finished", reset_order_pkg::finished, CASES);
      failures++;
    end
    foreach (sync_probe_pkg::unforced[name]) begin
      $display("FAIL synchronizer %s on apb_clk has no forced start state", name);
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
