East region
===========

Decision: the event queue sits in the east strip, between bank column 5 and the east edge, against the ``evt_*``
pins, as the plan has it. It was first placed by the global placer in channel B, west of the strip, which left the
strip empty.

``flow/floorplan.tcl`` fences the queue's registers and clock gates (its entries, pointers and count) into an
exclusive region over the strip, with a 5 um column free at the east edge for the port buffers, and
``flow/post_global_place.tcl`` releases the fence after global placement, so that repair, clock and hold buffers
can be legalized there (they join no group). The pointers and count are fenced too: ``evt_ready`` moves the read
pointer and the output side, and with the pointers near the book the gates between them drew the ``evt_ready`` path
130 um west and back (setup -183 ps after the tree in that run).

On the closing build's placement (build B of ``signoff/closing_run.rst``, ``3_place.odb``, read by an OpenDB query),
the queue's 1,523 cells lie at x = 351.8 to 387.0 um, centred at (384.7, 177.1) um; the parser's cells are centred
at (90.2, 171.3) um and the book's other cells at (223.9, 163.9) um. Bank column 5 (banks 16 to 19) starts at
x = 316 um.

What the strip costs: on that build the event-queue entries are 746 of the 1,661 port registers, and their gated
leaves arrive up to 76 ps after the register mean (``clocks`` port skew, ``signoff/pending``).
