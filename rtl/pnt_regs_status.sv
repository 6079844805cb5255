// Core side of the status transfer
//
// A snapshot of the status inputs is taken every 512 cycles and whenever lock or a lane's busy flag
// changes or an error pulse comes, and handed to the APB side by a four-phase handshake. Error
// pulses are collected between snapshots, so none is lost while a transfer is open. A fall of lock is collected and
// handed over the same way, as error bit 20.
module pnt_regs_status (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // handshake with the APB side
  output logic             status_request,
  input  logic             status_acknowledge,

  // status inputs
  input  logic             locked,
  input  logic [3:0]       lane_busy,
  input  logic [19:0]      errors,
  input  logic [2:0][23:0] st_phase,
  input  logic [2:0][15:0] st_angle,
  input  logic [2:0][19:0] st_mag,
  input  logic [2:0][4:0]  st_shift,
  input  logic [2:0][5:0]  st_count,
  input  logic [2:0][24:0] st_pa,
  input  logic [2:0][24:0] st_pb,
  input  logic [3:1][23:0] st_theta,
  input  logic [2:0]       st_skipped,

  // snapshot, stable while status_request is high
  output logic             snap_locked,
  output logic [3:0]       snap_lane_busy,
  output logic [20:0]      snap_errors,
  output logic [2:0][23:0] snap_phase,
  output logic [2:0][15:0] snap_angle,
  output logic [2:0][19:0] snap_mag,
  output logic [2:0][4:0]  snap_shift,
  output logic [2:0][5:0]  snap_count,
  output logic [2:0][15:0] snap_pa,
  output logic [2:0][15:0] snap_pb,
  output logic [3:1][23:0] snap_theta,
  output logic [2:0]       snap_skipped
);

  logic        acknowledge;
  logic [8:0]  timer;
  logic        locked_last;
  logic [3:0]  lane_busy_last;
  logic        due;
  logic [19:0] pending_errors;
  logic        start;
  logic        loading;
  logic        snapshot_load;
  logic        lock_lost;
  logic        pending_lock_lost;
  logic [5:0]  settle;

  pnt_sync u_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (acknowledge)
  );

  // The snapshot is loaded one cycle after the decision to take it, from a register of its own
  // that opens the snapshot's clock gate. A trigger in that cycle is already in the snapshot.
  // After a core reset no snapshot is taken for 32 cycles. The reset drops the request, but the APB
  // side may already have seen it, and then still copies the snapshot and acknowledges. The hold-off
  // keeps the snapshot still until that copy is made, and lets the late acknowledge reach this side
  // before the next request rises; otherwise the acknowledge would end the next transfer uncopied.
  // The second is the tighter condition and sets the least apb_clk (70 MHz at 1.0625 GHz, 78 MHz
  // at 1.1875 GHz, given in the interface description under Resets).
  // The count stops once its top bit is set, so that bit alone enables the next snapshot.
  assign start = due & ~loading & ~status_request & ~acknowledge & settle[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else if (~settle[5]) begin
      settle <= settle + 6'd1;
    end
  end

  // triggers and handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= '0;
      locked_last <= 1'b0;
      lane_busy_last <= '0;
      due <= 1'b1;
      loading <= 1'b0;
      snapshot_load <= 1'b0;
      status_request <= 1'b0;
    end else begin
      timer <= timer + 9'd1;
      locked_last <= locked;
      lane_busy_last <= lane_busy;
      loading <= start;
      snapshot_load <= start;

      if (start | loading) begin
        due <= 1'b0;
      end else if ((timer == 9'd511) | (locked != locked_last) | (lane_busy != lane_busy_last)
                   | (|errors)) begin
        due <= 1'b1;
      end

      if (loading) begin
        status_request <= 1'b1;
      end else if (acknowledge) begin
        status_request <= 1'b0;
      end
    end
  end

  // errors collected between snapshots, clocked only when one arrives or a snapshot clears them
  logic pending_clk;

  pnt_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (loading || |errors || rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst || loading) begin
      pending_errors <= '0;
    end else begin
      pending_errors <= pending_errors | errors;
    end
  end

  // a fall of lock, collected like the errors; one register, so it is clocked every cycle
  assign lock_lost = locked_last & ~locked;

  always_ff @(posedge clk) begin
    if (rst || loading) begin
      pending_lock_lost <= 1'b0;
    end else begin
      pending_lock_lost <= pending_lock_lost | lock_lost;
    end
  end

  // The snapshot has no reset: a core reset drops the request, and the APB side may still copy
  // the snapshot for a few cycles on its delayed view of it, so the data must not move then.
  logic snapshot_clk;

  pnt_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snap_locked <= locked;
    snap_lane_busy <= lane_busy;
    snap_errors <= {pending_lock_lost | lock_lost, pending_errors | errors};
    snap_phase <= st_phase;
    snap_angle <= st_angle;
    snap_mag <= st_mag;
    snap_shift <= st_shift;
    snap_count <= st_count;
    for (int k = 0; k < 3; k++) begin
      snap_pa[k] <= st_pa[k][24:9];
      snap_pb[k] <= st_pb[k][24:9];
    end
    snap_theta <= st_theta;
    snap_skipped <= st_skipped;
  end

endmodule
