module spectrum_product (
    input  logic        clk,
    input  logic [31:0] x_word,
    input  logic [31:0] y_word,
    output logic [33:0] y_conjugate,
    output logic [33:0] x_extended
);

    logic signed [16:0] y_re;
    logic signed [16:0] y_im;

    assign y_re = {y_word[15], y_word[15:0]};
    assign y_im = {y_word[31], y_word[31:16]};

    // the negated part is 17 bits wide to keep -(-32768) exact
    always_ff @(posedge clk) begin
        y_conjugate <= {-y_im, y_re};
        x_extended <= {x_word[31], x_word[31:16], x_word[15], x_word[15:0]};
    end

endmodule
