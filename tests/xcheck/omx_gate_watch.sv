`timescale 1ns / 1ps

package omx_gate_watch_pkg;

  bit armed = 0;
  int gates = 0;
  int wrappers = 0;
  int sampled_gates = 0;
  int samples = 0;
  int unknown_samples = 0;
  int report_limit = 8;

endpackage

// The enable is read at the falling clock edge, while the gate's latch is
// open, so it is the value that the next rising edge will hold.
module omx_gate_watch (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  import omx_gate_watch_pkg::*;

  bit sampled = 0;

  initial begin
    gates++;
  end

  always @(negedge CLK) begin
    if (armed) begin
      if (!sampled) begin
        sampled = 1;
        sampled_gates++;
      end
      samples++;
      if ($isunknown(ENA) || SE !== 1'b0) begin
        unknown_samples++;
        if (unknown_samples <= report_limit) begin
          $display("XCHECK %0.3f ns: clock gate %m: ENA %b, SE %b", $realtime, ENA, SE);
        end
      end
    end
  end

endmodule

module omx_gate_wrapper_watch;

  import omx_gate_watch_pkg::*;

  initial begin
    wrappers++;
  end

endmodule

// every clock gate cell of the kit, in all three flavours
bind omx_clock_gate omx_gate_wrapper_watch u_xcheck_wrapper ();
bind ICGx1_ASAP7_75t_R omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx1_ASAP7_75t_L omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx1_ASAP7_75t_SL omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2_ASAP7_75t_R omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2_ASAP7_75t_L omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2_ASAP7_75t_SL omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2p67DC_ASAP7_75t_R omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2p67DC_ASAP7_75t_L omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx2p67DC_ASAP7_75t_SL omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx3_ASAP7_75t_R omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx3_ASAP7_75t_L omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx3_ASAP7_75t_SL omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4_ASAP7_75t_R omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4_ASAP7_75t_L omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4_ASAP7_75t_SL omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4DC_ASAP7_75t_R omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4DC_ASAP7_75t_L omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx4DC_ASAP7_75t_SL omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5_ASAP7_75t_R omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5_ASAP7_75t_L omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5_ASAP7_75t_SL omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5p33DC_ASAP7_75t_R omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5p33DC_ASAP7_75t_L omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx5p33DC_ASAP7_75t_SL omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx6p67DC_ASAP7_75t_R omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx6p67DC_ASAP7_75t_L omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx6p67DC_ASAP7_75t_SL omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx8DC_ASAP7_75t_R omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx8DC_ASAP7_75t_L omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
bind ICGx8DC_ASAP7_75t_SL omx_gate_watch u_xcheck (.CLK(CLK), .ENA(ENA), .SE(SE));
