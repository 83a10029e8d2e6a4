// Lane stub for the abutted-port check

module demo_block (south_in, north_out);
 input south_in;
 output north_out;
 wire inner;
 BUFx2_ASAP7_75t_R input1 (.A(south_in),
    .Y(inner));
 HB1xp67_ASAP7_75t_R output2 (.A(inner),
    .Y(north_out));
endmodule
