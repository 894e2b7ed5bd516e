package omx_scan_gate_pkg;

  bit shifting = 0;
  int gates = 0;
  int clocked_gates = 0;
  int edges = 0;
  int closed = 0;
  int report_limit = 5;

endpackage

// A gate is open in the shift when its SE is high at each rising edge and
// its output follows the clock high.
module omx_scan_gate_watch (
  input logic CLK,
  input logic SE,
  input logic GCLK
);

  import omx_scan_gate_pkg::*;

  bit clocked = 0;

  initial begin
    gates++;
  end

  always @(posedge CLK) begin
    if (shifting) begin
      automatic logic scan_enable = SE;
      if (!clocked) begin
        clocked = 1;
        clocked_gates++;
      end
      edges++;
      #0.5;
      if (scan_enable !== 1'b1 || GCLK !== 1'b1) begin
        closed++;
        if (closed <= report_limit) begin
          $display("SCAN clock gate %m at %0.3f ns: SE %b, GCLK %b", $realtime, scan_enable, GCLK);
        end
      end
    end
  end

endmodule

// every clock gate cell of the kit, in all three flavours
bind ICGx1_ASAP7_75t_R omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx1_ASAP7_75t_L omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx1_ASAP7_75t_SL omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx2_ASAP7_75t_R omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx2_ASAP7_75t_L omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx2_ASAP7_75t_SL omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx2p67DC_ASAP7_75t_R omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx2p67DC_ASAP7_75t_L omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx2p67DC_ASAP7_75t_SL omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx3_ASAP7_75t_R omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx3_ASAP7_75t_L omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx3_ASAP7_75t_SL omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx4_ASAP7_75t_R omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx4_ASAP7_75t_L omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx4_ASAP7_75t_SL omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx4DC_ASAP7_75t_R omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx4DC_ASAP7_75t_L omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx4DC_ASAP7_75t_SL omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx5_ASAP7_75t_R omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx5_ASAP7_75t_L omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx5_ASAP7_75t_SL omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx5p33DC_ASAP7_75t_R omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx5p33DC_ASAP7_75t_L omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx5p33DC_ASAP7_75t_SL omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx6p67DC_ASAP7_75t_R omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx6p67DC_ASAP7_75t_L omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx6p67DC_ASAP7_75t_SL omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_R omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_L omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
bind ICGx8DC_ASAP7_75t_SL omx_scan_gate_watch u_scan_gate (.CLK(CLK), .SE(SE), .GCLK(GCLK));
