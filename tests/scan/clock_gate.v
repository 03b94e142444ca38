// Clock gate cells for the scan simulation, which Liberty describes only as a statetable

module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
    reg enable;
    always @(*) if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
    reg enable;
    always @(*) if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
    reg enable;
    always @(*) if (!CLK) enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
