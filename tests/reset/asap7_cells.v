// Four-state models of the ASAP7 cells that the RTL instantiates by name
`timescale 1ps/1ps

module DFFHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

// An unknown set or reset leaves the state unknown, as the kit's model does
module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (SETN === 1'b0) begin
      QN <= 1'b0;
    end else if (RESETN === 1'b0) begin
      QN <= 1'b1;
    end else if (SETN !== 1'b1 || RESETN !== 1'b1) begin
      QN <= 1'bx;
    end else begin
      QN <= ~D;
    end
  end

endmodule

// Latch open while CLK is low, so the enable is held through the high phase
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latched !== (ENA | SE)) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
