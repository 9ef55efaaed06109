module amc_key_greater (
    input  wire [26:0] a,
    input  wire [26:0] b,
    output wire        greater
);

    assign greater = a > b;

endmodule
