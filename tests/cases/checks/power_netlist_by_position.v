# check: power_classes.py
# args: --power {cases}/power_design.tsv --netlist {case} --def {cases}/power_design.def --out {work}/power_classes
# expect: FAIL "cannot read the connections of hold5"
# about: hold5 is connected by position
// A small layout for the power classes' self-test
module vpu (clk,
    hclk,
    pix_valid,
    scan_en,
    scan_in,
    irq);
 input clk;
 input hclk;
 input pix_valid;
 input scan_en;
 input [0:0] scan_in;
 output irq;

 wire clock_root;
 wire gated_clock;
 wire enable;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire hold1_out;
 wire hold2_out;
 wire hold3_out;
 wire hold4_out;
 wire hold5_out;
 wire chip_enable;

 BUFx4_ASAP7_75t_SL clock_trunk_root (.A(clk),
    .Y(clock_root));
 ICGx3_ASAP7_75t_SL \u_core.u_gate.u_icg  (.CLK(clock_root),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clock));
 TIEHIx1_ASAP7_75t_L \u_core.u_tie  (.H(enable));
 SDFHx1_ASAP7_75t_L \u_core.r1  (.CLK(gated_clock),
    .D(hold3_out),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(q1));
 SDFHx1_ASAP7_75t_L \u_core.r2  (.CLK(gated_clock),
    .D(q4),
    .SE(scan_en),
    .SI(hold2_out),
    .QN(q2));
 SDFHx1_ASAP7_75t_L \u_core.r3  (.CLK(clock_root),
    .D(hold5_out),
    .SE(scan_en),
    .SI(q2),
    .QN(q3));
 SDFHx1_ASAP7_75t_R \u_bus.r4  (.CLK(hclk),
    .D(q3),
    .SE(scan_en),
    .SI(q3),
    .QN(q4));
 BUFx2_ASAP7_75t_L hold1 (.A(q1),
    .Y(hold1_out));
 BUFx2_ASAP7_75t_L hold2 (.A(hold1_out),
    .Y(hold2_out));
 BUFx2_ASAP7_75t_L hold3 (.A(pix_valid),
    .Y(hold3_out));
 BUFx4_ASAP7_75t_L hold4 (.A(q3),
    .Y(hold4_out));
 BUFx2_ASAP7_75t_L hold5 (q2, hold5_out);
 INVx1_ASAP7_75t_L \u_lsu.u_enable  (.A(hold4_out),
    .Y(chip_enable));
 fakeram_256x64 \u_lsu.u_ram.u_macro  (.clk(clock_root),
    .ce_in(chip_enable),
    .we_in(q4));
 BUFx2_ASAP7_75t_L output1 (.A(q4),
    .Y(irq));
 INVx1_ASAP7_75t_R spare_A0_inv0 (.A(enable),
    .Y());
endmodule
