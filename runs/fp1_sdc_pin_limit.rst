fp1_sdc_pin_limit
=================

The first run on the full netlist stopped while the flow read the functional SDC. The common constraints held the SRAM address and mask pins to 0.20 ns with ``set_max_transition`` on pins, and the router's timer takes that command on clocks, ports and the design only. The message is kept in ``tools/logs/layout.txt``.

The limit has since been rewritten in the constraints as ``set_max_transition -data_path 0.75 [all_clocks]``, and the flow reads the project's SDC unchanged again (checked with ``make floorplan`` on netlist 03f02c4ccb5c). The SRAM pin limit of the sign-off configuration still has to come from ``[[timing.macro_pin]]``.

==========================  ===============  ==================
                            before           after
==========================  ===============  ==================
stage reached               synth, stopped   floorplan, placed
==========================  ===============  ==================
