// Bad case of check-banned: a lane fragment that still holds an x1
// inverter and a four-input AOI beside cells that the kit update allows
module eco_banned_bad (a, b, c, d, y, z);
 input a;
 input b;
 input c;
 input d;
 output y;
 output z;
 wire n1;
 wire n2;

 INVx1_ASAP7_75t_SL u_invert (.A(a), .Y(n1));
 AOI22x1_ASAP7_75t_R u_select (.A1(n1), .A2(b), .B1(c), .B2(d), .Y(n2));
 AO22x1_ASAP7_75t_R u_keep (.A1(a), .A2(b), .B1(c), .B2(d), .Y(z));
 INVx2_ASAP7_75t_R u_output (.A(n2), .Y(y));
endmodule
