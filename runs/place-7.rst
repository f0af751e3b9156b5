place-7: a capture queue read by pointer, withdrawn
===================================================

route-3 missed setup at SS by 13.1 ps on two paths from the input ``cap_tready`` to the
capture data registers. The input budget is 420 ps, and ``cap_tready`` is the enable of the
64-bit output register, so it fans out to every data register's mux::

  0.7806 ^ input external delay
  0.8709 ^ input663/Y (BUFx2_ASAP7_75t_SL)          5 loads, 25.5 fF, 149 ps slew
  0.9696 v u_capture_drain/_2804_/Y (NOR2x2_ASAP7_75t_L)
  1.1294 v u_capture_drain/_3202_/Y (BUFx2_ASAP7_75t_SL)
  1.2012 ^ u_capture_drain/cap_tdata[28]$_DFFE_PP_/D
  1.2403 ^ u_capture_drain/cap_tdata[28]$_DFFE_PP_/CLK
  -0.0131   slack (VIOLATED)

The capture register's clock arrives 61 ps before the reference register that the port
budgets count from (0.2991 against 0.3606 ps after the edge), which costs the path more
than the miss.

We rebuilt the output stage of ``capture_drain`` (commit 796d2a7): the output register and
the three-entry queue became one four-entry queue, and the port read the entry at a
registered read pointer, so that ``cap_tready`` reached only the pointer, the count and
``cap_tvalid``. The bench, coverage and mutants passed, and the four-state check then found
``cap_tlast`` and ``cap_tid`` unknown after reset, which a reset of their queue bits mended.

The flow's placement of commit 2ef62e1, in a clean checkout, showed the cost on the other
side. The setup repair after detailed placement stalled at -141.4 ps on ``cap_tdata[35]``
from iteration 380 to 1130, and a timer session on the resized database read the path as::

  u_capture_drain/_4404_/QN (SDFHx1)          88.6    read pointer
  wire1730, wire1729 (BUFx6f), _2644_, _2727_ (BUFx2)    fanout to 64 multiplexers
  u_capture_drain/_2752_, _2756_ (AO21x1, AO21x2)        four-to-one selection
  wire888, wire887, wire886 (BUFx12f)         the wire across the packet-buffer column
  output798/Y (BUFx2) to cap_tdata[35]        158.4 of wire to the east pin
  894.5 arrival against 492.9 required

The output budget is the same 420 ps as the input's, and the capture registers stand in the
channel west of the packet-buffer column, a column's width from their pins. A selection
after the registers adds the pointer's fanout and two levels of logic to a path that
already crosses that column, so the miss moves from the input (13 ps) to the outputs (141
ps at placement). We withdrew the change (the RTL of ``capture_drain`` is that of 72495aa
again; bench, coverage and mutants pass, and so does the four-state check) and stopped the
run. The input path is left to the flow's repair and the ECO stage, which now times its
edits on parasitics (runs/eco-1.rst).

=============================  ===================  ====================
figure                         route-3 (old queue)  place-7 (new queue)
=============================  ===================  ====================
worst path, SS                 -13.1 ps, input      -141.4 ps, output
                               (routed, sign-off)   (placement repair)
=============================  ===================  ====================
