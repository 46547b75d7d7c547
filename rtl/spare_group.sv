module spare_group;

    logic tie_high;
    logic tie_low;

    (* keep *)
    sky130_fd_sc_hd__conb_1 u_tie (
        .HI (tie_high),
        .LO (tie_low)
    );

    // inverters and buffers
    (* keep *)
    sky130_fd_sc_hd__inv_2 u_inv_2 (
        .A (tie_low),
        .Y ()
    );

    (* keep *)
    sky130_fd_sc_hd__inv_4 u_inv_4 (
        .A (tie_low),
        .Y ()
    );

    (* keep *)
    sky130_fd_sc_hd__buf_2 u_buf_2 (
        .A (tie_low),
        .X ()
    );

    (* keep *)
    sky130_fd_sc_hd__buf_8 u_buf_8 (
        .A (tie_low),
        .X ()
    );

    // nand, nor and complex gates
    (* keep *)
    sky130_fd_sc_hd__nand2_2 u_nand2 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    (* keep *)
    sky130_fd_sc_hd__nand3_1 u_nand3 (
        .A (tie_low),
        .B (tie_low),
        .C (tie_low),
        .Y ()
    );

    (* keep *)
    sky130_fd_sc_hd__nor2_2 u_nor2 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    (* keep *)
    sky130_fd_sc_hd__nor3_1 u_nor3 (
        .A (tie_low),
        .B (tie_low),
        .C (tie_low),
        .Y ()
    );

    (* keep *)
    sky130_fd_sc_hd__a21oi_1 u_a21oi (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .Y  ()
    );

    (* keep *)
    sky130_fd_sc_hd__o21ai_1 u_o21ai (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .Y  ()
    );

    (* keep *)
    sky130_fd_sc_hd__xor2_1 u_xor2 (
        .A (tie_low),
        .B (tie_low),
        .X ()
    );

    (* keep *)
    sky130_fd_sc_hd__xnor2_1 u_xnor2 (
        .A (tie_low),
        .B (tie_low),
        .Y ()
    );

    (* keep *)
    sky130_fd_sc_hd__mux2_1 u_mux2 (
        .A0 (tie_low),
        .A1 (tie_low),
        .S  (tie_low),
        .X  ()
    );

    // flop with its clock low and its reset released
    (* keep *)
    sky130_fd_sc_hd__dfrtp_1 u_flop (
        .CLK     (tie_low),
        .D       (tie_low),
        .RESET_B (tie_high),
        .Q       ()
    );

endmodule
