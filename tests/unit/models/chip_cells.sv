// Kit cell models for the core testbench

`timescale 1ns/1ps

module sg13g2_IOPadIn (input wire pad, output wire p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_buf_1 (output wire X, input wire A);
  assign X = A;
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
  assign X = S ? A1 : A0;
endmodule

// Latch open while GATE_N is low, cleared by RESET_B
module sg13g2_dllrq_1 (output logic Q, input wire D, input wire GATE_N, input wire RESET_B);
  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end
endmodule

// Clock gate: the enable latch is open while CLK is low
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable;
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end
  assign GCLK = CLK & enable;
endmodule

module sg13g2_and2_1 (output wire X, input wire A, input wire B);
  assign X = A & B;
endmodule
