`timescale 1ns / 1ps

// The kit's scan flop with its output delayed by 10 ps. The clock trees of
// the netlists have no delay in simulation, so without it a flop a few clock
// buffers further down would take its neighbour's new value in the same time
// step. The netlist copies of scripts/icarus.sh put this module in place of
// every SDFH cell.
module delayed_scan_flop #(
  parameter int DRIVE = 1
) (
  output wire QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire flop_qn;

  if (DRIVE == 1) begin : g_x1
    SDFHx1_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  end else if (DRIVE == 2) begin : g_x2
    SDFHx2_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  end else if (DRIVE == 3) begin : g_x3
    SDFHx3_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  end else begin : g_x4
    SDFHx4_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  end

  assign #0.01 QN = flop_qn;

endmodule
