pl5_tile_aligned_columns
========================

The worst congestion sat at the corners of the SRAMs, where a 6.9 um routing tile is partly covered by a macro in both directions. A 512x32 bank is exactly 99 tiles wide, so this run started the core and every macro column on a tile line, with 62.1 um channels.

===================  ======  ======
                     before  after
===================  ======  ======
clk_core WNS (ns)    0.480   0.236
overflow             20109   24007
===================  ======  ======

The peak moved from the corner of u_spec_bank1 to the east side of u_twiddle_bank and the total overflow grew, so the columns stay on the site grid with 60.26 um channels. Only one placement of each was compared.
