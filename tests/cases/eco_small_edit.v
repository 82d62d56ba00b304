module eco_sample (clk,
    data_in,
    data_out);
 input clk;
 input [1:0] data_in;
 output [1:0] data_out;

 wire a0;
 wire a1;
 wire a2;
 wire a3;
 wire a4;
 wire a5;
 wire a6;
 wire a7;
 wire a8;
 wire a9;
 wire b0;
 wire b1;
 wire b2;
 wire b3;
 wire b4;
 wire b5;
 wire b6;
 wire b7;
 wire b8;
 wire b9;
 wire c0;
 wire c1;
 wire c2;
 wire c3;
 wire c4;
 wire c5;
 wire c6;
 wire c7;
 wire c8;
 wire c9;
 wire low;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLERxp5_ASAP7_75t_R ECO_FILLER_0_4 ();
 FILLERxp5_ASAP7_75t_R ECO_FILLER_0_5 ();
 DECAPx2_ASAP7_75t_R FILLER_0_9 ();
 TIELOx1_ASAP7_75t_R spare_0_tie (.L(low));
 INVx1_ASAP7_75t_R spare_0_0 (.A(low));
 INVx1_ASAP7_75t_R spare_0_1 (.A(low));
 NAND2x1_ASAP7_75t_R spare_0_2 (.A(low),
    .B(low));
 DFFHQNx1_ASAP7_75t_R \stage[0].q  (.CLK(clk),
    .D(data_in[0]),
    .QN(a0));
 DFFHQNx1_ASAP7_75t_R \stage[1].q  (.CLK(clk),
    .D(data_in[1]),
    .QN(a1));
 DFFHQNx1_ASAP7_75t_R \stage[2].q  (.CLK(clk),
    .D(c0),
    .QN(a2));
 DFFHQNx1_ASAP7_75t_R \stage[3].q  (.CLK(clk),
    .D(c1),
    .QN(a3));
 DFFHQNx1_ASAP7_75t_R \stage[4].q  (.CLK(clk),
    .D(c2),
    .QN(a4));
 DFFHQNx1_ASAP7_75t_R \stage[5].q  (.CLK(clk),
    .D(c3),
    .QN(a5));
 DFFHQNx1_ASAP7_75t_R \stage[6].q  (.CLK(clk),
    .D(c4),
    .QN(a6));
 DFFHQNx1_ASAP7_75t_R \stage[7].q  (.CLK(clk),
    .D(c5),
    .QN(a7));
 DFFHQNx1_ASAP7_75t_R \stage[8].q  (.CLK(clk),
    .D(c6),
    .QN(a8));
 DFFHQNx1_ASAP7_75t_R \stage[9].q  (.CLK(clk),
    .D(c7),
    .QN(a9));
 INVx1_ASAP7_75t_R _00_ (.A(a0),
    .Y(b0));
 INVx1_ASAP7_75t_R _01_ (.A(a1),
    .Y(b1));
 INVx1_ASAP7_75t_R _02_ (.A(a2),
    .Y(b2));
 INVx1_ASAP7_75t_R _03_ (.A(a3),
    .Y(b3));
 INVx1_ASAP7_75t_R _04_ (.A(a4),
    .Y(b4));
 INVx1_ASAP7_75t_R _05_ (.A(a5),
    .Y(b5));
 INVx1_ASAP7_75t_R _06_ (.A(a6),
    .Y(b6));
 INVx1_ASAP7_75t_R _07_ (.A(a7),
    .Y(b7));
 INVx1_ASAP7_75t_R _08_ (.A(a8),
    .Y(b8));
 INVx1_ASAP7_75t_R _09_ (.A(a9),
    .Y(b9));
 NAND2x1_ASAP7_75t_R _10_ (.A(b0),
    .B(b1),
    .Y(c0));
 NAND2x1_ASAP7_75t_R _11_ (.A(b1),
    .B(b2),
    .Y(c1));
 NAND2x1_ASAP7_75t_R _12_ (.A(b2),
    .B(b3),
    .Y(c2));
 NAND2x1_ASAP7_75t_R _13_ (.A(b3),
    .B(b4),
    .Y(c3));
 NAND2x1_ASAP7_75t_R _14_ (.A(b4),
    .B(b5),
    .Y(c4));
 NAND2x1_ASAP7_75t_R _15_ (.A(b5),
    .B(b6),
    .Y(c5));
 NAND2x1_ASAP7_75t_R _16_ (.A(b6),
    .B(b7),
    .Y(c6));
 NAND2x1_ASAP7_75t_R _17_ (.A(b7),
    .B(b8),
    .Y(c7));
 NAND2x1_ASAP7_75t_R _18_ (.A(b8),
    .B(b9),
    .Y(c8));
 NAND2x1_ASAP7_75t_R _19_ (.A(b9),
    .B(b0),
    .Y(c9));
 BUFx2_ASAP7_75t_R _20_ (.A(c8),
    .Y(data_out[0]));
 BUFx2_ASAP7_75t_R _21_ (.A(c9));
 BUFx3_ASAP7_75t_R _22_ (.A(c0));
 BUFx2_ASAP7_75t_R _23_ (.A(c1));
 BUFx2_ASAP7_75t_R _24_ (.A(c2));
 BUFx2_ASAP7_75t_R _25_ (.A(c3));
 BUFx2_ASAP7_75t_R _26_ (.A(c4));
 BUFx2_ASAP7_75t_R _27_ (.A(c5));
 BUFx2_ASAP7_75t_R _28_ (.A(c6));
 BUFx2_ASAP7_75t_R _29_ (.A(c7));
 fakeram_256x128 \u_ram  (.addr_in({c7,
    c6,
    c5,
    c4,
    c3,
    c2,
    c1,
    c0}),
    .clk(clk));
 assign data_out[1] = c9;
endmodule
