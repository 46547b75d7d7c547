module metal_tie (
    output logic high,
    output logic low
);

    (* keep *)
    sky130_fd_sc_hd__conb_1 u_tie (
        .HI (high),
        .LO (low)
    );

endmodule
