Oise-SGM interface
==================

This document gives what is seen at the ports and registers of `sgm_top` and
`sgm_tile`. The function, stream order and latency are defined in the Oise-SGM
specification.

Top ports
---------

=======================  =====  =====  ========  ==============================================
port                     dir    width  edge      description
=======================  =====  =====  ========  ==============================================
``clk``                  in     1      south     core clock, ``core_clk``
``rst_n``                in     1      south     core reset, active low, asynchronous at the pin
``scan_en``              in     1      south     scan shift enable
``scan_in``              in     17     south     scan chain inputs
``scan_out``             out    17     south     scan chain outputs, one per chain          
``in_valid``             in     1      west      pixel present in this cycle
``in_frame_start``       in     1      west      row 0, column 0 of a frame's first band
``in_line_start``        in     1      west      column 0 of a row
``in_left``              in     48     west      left census descriptor
``in_right``             in     48     west      right census descriptor
``out_valid``            out    1      east      result present in this cycle
``out_frame_start``      out    1      east      ``in_frame_start`` of the pixel
``out_line_start``       out    1      east      ``in_line_start`` of the pixel
``out_disparity``        out    7      east      winning disparity, 0 to 95 (0 for an invalid
                                                 pixel with Z = 1)
``out_cost``             out    9      east      path sum of the winner, 0 to 444 (0 for an
                                                 invalid pixel with Z = 1)
``out_invalid``          out    1      east      winning sum above the threshold
``apb_clk``              in     1      north     APB clock, asynchronous to ``clk``
``apb_rst_n``            in     1      north     APB reset, active low, asynchronous at the pin
``apb_psel``             in     1      north     APB select
``apb_penable``          in     1      north     APB enable
``apb_pwrite``           in     1      north     APB write
``apb_paddr``            in     12     north     APB byte address
``apb_pwdata``           in     32     north     APB write data
``apb_prdata``           out    32     north     APB read data
``apb_pready``           out    1      north     APB ready
``apb_pslverr``          out    1      north     APB error
=======================  =====  =====  ========  ==============================================

Every output is driven by a register. In a cycle with ``out_valid`` low, every
other ``out_*`` output is 0. The port budgets in ``func`` are 320 ps of input
delay on ``in_*``, 285 ps of output delay on ``out_*`` and 5 ns each way on
``apb_p*`` against ``apb_clk``, with minimum delays of 0.

After a core reset, the core drops pixels until it accepts a frame start. In
each of slots 1 to 3, the first pixel with ``in_valid`` high after that frame
start must carry ``in_line_start``, which keeps the frame cut by the reset from
entering beside the new frame's first band. A stream that breaks this rule is
not allowed. Its pixels in slots 1 to 3 before their slot's first line start
are accepted, and their results leave with ``out_valid`` high,
``out_frame_start`` and ``out_line_start`` low and an undefined disparity,
cost and ``out_invalid``. The new frame and every later frame are computed
exactly. Slots are defined in the Oise-SGM specification, section Stream order.

APB registers
-------------

The APB port follows the AMBA APB protocol with wait states and error
responses. Addresses are byte addresses of 32-bit registers, and
``apb_paddr[1:0]`` must be 0.

=======  =============  ======  ===============  ====================================================
offset   name           access  reset            fields
=======  =============  ======  ===============  ====================================================
0x000    ``ID``         RO      0x5347_4D02      identification
0x004    ``PENALTY``    RW      0x0000_280A      [5:0] P1, [13:8] P2
0x008    ``THRESHOLD``  RW      0x0000_01FF      [8:0] T; [16] Z: an invalid pixel is output with
                                                 disparity 0 and cost 0
0x00C    ``WIDTH``      RW      0x0000_0400      [10:0] W
0x010    ``STATUS``     RO      0x0000_0001      [0] ``busy``: a settings transfer to the core is
                                                 pending or under way; [1] ``core_ready``: the core
                                                 is out of reset
=======  =============  ======  ===============  ====================================================

Bits that the table does not name read as 0 and are ignored on writes. The
STATUS reset value holds while the core is also leaving reset, and ``busy``
stays set until the first transfer after reset has completed. ``busy`` reads 0
at most 8 ``clk`` cycles plus 8 ``apb_clk`` cycles after a legal settings write
completes, or after ``core_ready`` first reads 1 following either reset, unless
a later write or reset starts another transfer: the request rises at the
write's completing edge, the core takes the set at the third ``clk`` edge after
it, and the four-phase return clears ``busy``. A driver can base its time-out
on this bound.

Responses:

===========================================================  ==========================================
access                                                       outcome
===========================================================  ==========================================
read of a listed register                                    completes with no wait state,
                                                             ``apb_pslverr`` = 0
write to PENALTY, THRESHOLD or WIDTH with a legal value      waits while a transfer is under way, then
                                                             completes, updates the register and starts
                                                             a transfer
write to PENALTY with P1 >= P2                               completes at once with ``apb_pslverr`` = 1,
                                                             register unchanged
write to WIDTH outside 128 to 1,024                          completes at once with ``apb_pslverr`` = 1,
                                                             register unchanged
write to ID or STATUS                                        completes at once with ``apb_pslverr`` = 1
any access to another address                                completes at once with ``apb_pslverr`` = 1,
                                                             read data 0
any access while the APB logic is in reset                   ``apb_pready`` stays low until the reset
                                                             has ended
===========================================================  ==========================================

``apb_prdata`` is 0 outside the access phase of a read.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

=============================================================  =======================================================
case                                                           outcome
=============================================================  =======================================================
settings write while a transfer is under way                   waits with ``apb_pready`` low, then completes and
                                                               starts the next transfer
transfer reaching the core in the same cycle as a frame start  that frame keeps the old settings, the next one uses
                                                               the new ones
transfer reaching the core between the first pixels of slots   the frame keeps the set sampled at its row-0 start in
0 and 3 of a frame                                             every slot
several writes meant for one frame                             the frame uses the set held by the core at its start;
                                                               wait for ``busy`` to clear before starting it
read of STATUS during a core reset                             completes with ``core_ready`` = 0 and ``busy`` = 1
                                                               when its setup phase is sampled 5 ``clk`` cycles
                                                               plus 5 ``apb_clk`` cycles or more after ``rst_n``
                                                               falls; ``core_ready`` reads 1 again from 5 ``clk``
                                                               cycles plus 4 ``apb_clk`` cycles after ``rst_n``
                                                               rises
APB write during a core reset                                  completes; the register reaches the core after its
                                                               reset has ended, in the first transfer after the
                                                               reset or in the next
core reset in any cycle of a transfer                          the transfer is abandoned and made again, with all
                                                               current registers, after the core reset
APB reset in any cycle of a transfer                           the registers return to their reset values, which
                                                               are sent to the core after the APB reset
=============================================================  =======================================================

Tile ports
----------

The tile is instantiated 16 times without parameter overrides. Pin edges are
given with the tile in R0. Phases are tile phases of the pixel concerned, as
defined in the specification's tile section.

=================  =====  =====  =====  ==================================================
port               dir    width  edge   description
=================  =====  =====  =====  ==================================================
``clk``            in     1      south  core clock
``rst_n``          in     1      south  synchronous reset from the top, active low
``scan_en``        in     1      south  scan shift enable
``scan_in``        in     1      south  scan chain input
``scan_out``       out    1      south  scan chain output, the chain's last flop     
``tile_index``     in     4      south  strap, tile number k
``left``           in     48     south  left descriptor (phase 0)
``column``         in     10     south  column x of the pixel (phase 0)
``slot``           in     2      south  slot phase (phase 0), see below       
``last_column``    in     1      south  x = W - 1 (phase 0)
``top_edge``       in     1      south  row 0 of a frame's first band (phase 0)
``p1``             in     6      south  P1 of the pixel (phase 0)
``p2``             in     6      south  P2 of the pixel (phase 0)
``min_in``         in     28     south  predecessor minima, 7 bits per path (phase 2)
``min_out``        out    28     south  tile minima, 7 bits per path (phase 5)
``win_sum``        out    9      south  lowest sum of the tile (phase 6)
``win_index``      out    3      south  its disparity index within the tile (phase 6)
``win_none``       out    1      south  all six disparities past the border (phase 6)
``rf_in``          in     126    north  row-0 predecessor costs (phase -1)
``rf_out``         out    126    north  row-3 costs to store (phases 5 to 8)
``right_in``       in     48     west   right chain from tile k - 1
``right_out``      out    48     east   right chain to tile k + 1
``west_in``        in     28     west   ``Lp(6k - 1)`` per path from tile k - 1
``west_out``       out    28     west   ``Lp(6k)`` per path to tile k - 1
``east_in``        in     28     east   ``Lp(6k + 6)`` per path from tile k + 1
``east_out``       out    28     east   ``Lp(6k + 5)`` per path to tile k + 1
=================  =====  =====  =====  ==================================================

The 28-bit path vectors hold left in bits [6:0], up-left in [13:7], up in
[20:14] and up-right in [27:21]. ``rf_in`` and ``rf_out`` hold up-left in bits
[41:0], up in [83:42] and up-right in [125:84], each as disparities 0 to 5 of 7
bits from the low end. ``rf_in`` of a row-0 pixel at column x carries up-left
from the stored column x - 1, up from column x and up-right from column x + 1;
a part whose column lies outside the row is a path start and is not read.

``slot`` advances by one modulo 4 in every cycle, with or without a pixel, and
restarts at 0 with a frame start, so it gives the row within the band of any
pixel that is present. The tile relies on this to select ``rf_in`` and to load
its ``rf_in`` register one cycle ahead.
