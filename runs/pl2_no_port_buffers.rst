pl2_no_port_buffers
===================

With port buffers (run pl1_port_buffers) the worst clk_core path ended at the stream outputs. The output buffer is a clkbuf_1 that the repair never resizes, and it stands at the edge of the east-end blockage, 900 um from its pin::

     1    0.30    5.37    4.13    6.74 ^ output593/X (sky130_fd_sc_hd__clkbuf_1)
                  5.39    0.24    6.98 ^ m_axis_tdata[50] (out)
                                 -1.85   slack (VIOLATED)

The flow now sets DONT_BUFFER_PORTS = 1, and the repair sizes the drivers of the long port wires itself. The stream outputs then met, and the worst path moved to the multiplier array.

===================  =======  =======
                     before   after
===================  =======  =======
clk_core WNS (ns)    -1.854   -0.991
TNS (ns)             -24.04   -101.72
hold (ns)            0.06     -0.13
===================  =======  =======

TNS grew because some 180 multiplier endpoints, hidden behind the port paths in the repair's order, now fail by up to 1 ns. The hold figure comes from the unbuffered reset inputs under ideal clocks and is left to the clock tree stage.
