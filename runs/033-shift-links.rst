Shift links near hold on four routed layouts
============================================

Run 031 found 313 scan inputs within 15 ps of hold before the register-file
derivative's hold ECO, against 77 in the compact outline, and did not trace
the difference. This run measures the shift links near hold on the routed
layouts of revision A, the 1 GHz grade, the compact outline and the
derivative, with ``make hold-ends`` of 5d37e23 (``CONFIG=qps``,
``qps_1g``, ``qps_compact`` and ``qps_cqrf``). The layouts were rebuilt from
an empty build folder on 5d37e23, whose flow and RTL are those of release
1.4: the final DEFs are sha256 0c2a10f9... (revision A), a307c3a2...
(grade), d6860455... (compact outline) and e19c6adf... (derivative), as in
run 029. ``make CONFIG=qps_cqrf hold-eco-ends`` and ``CONFIG=qps_compact``
printed the same ECO cell tables as run 031.

Method
------

``flow/hold_ends.tcl`` reads the routed database (the one that the hold
ECO starts from in the compact outline and the derivative; revision A and
the grade have no hold ECO stage, and their routed database goes to the
final stage), extracts it with the platform's rules, reads the slow and
fast parasitics and the functional constraints with the scan enable free,
as the hold ECO's first pass does. For every register scan input within
30 ps of hold at the fast corner it writes the path that sets the slack:
the launching register, the clock arrivals at both registers, the data
arrival, the distance between the two registers and the pins and routed
length of the launching register's output net. ``scripts/shift_links.py``
sums them by slack band and unit. The skew is the capture clock arrival
less the launch clock arrival, the delay the data arrival less the launch
clock arrival (clock to QN and the QN net), the requirement the data
arrival less the slack less the capture clock arrival (hold time and the
8 ps uncertainty, less the common path pessimism). Figures are medians
unless called means.

Results
-------

Hold WNS of each routed layout on this extraction, and the shift links
from registers:

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold WNS SS / FF
     - Links under 15 ps
     - 15 to 20 ps
     - 20 to 30 ps
     - Mean delay
     - Mean requirement
     - Mean skew
     - Mean capture clock
   * - Revision A
     - +31.3 / +9.0 ps
     - 169
     - 2,012
     - 9,013
     - 45.02 ps
     - 21.45 ps
     - -0.12 ps
     - 144.6 ps
   * - Derivative
     - +12.5 / -2.4 ps
     - 276
     - 1,851
     - 9,114
     - 45.27 ps
     - 21.50 ps
     - -0.05 ps
     - 142.9 ps
   * - Compact outline
     - +5.1 / -7.8 ps
     - 67
     - 773
     - 9,755
     - 46.86 ps
     - 22.13 ps
     - -0.10 ps
     - 146.8 ps
   * - 1 GHz grade
     - +21.0 / +7.4 ps
     - 40
     - 685
     - 10,227
     - 46.44 ps
     - 21.47 ps
     - -0.03 ps
     - 144.5 ps

At FF the derivative's worst end is the first register of a chain, fed
from the port ``scan_in[21]`` (-2.4 ps), and the compact outline's is a
``cmp_`` input register's data input (-7.8 ps); their hold ECOs mend both.
Revision A's worst end (+9.0 ps) is a shift link. No shift link between
registers is under 8 ps in any of the four. The links under 15 ps, by band
(all units):

.. list-table::
   :header-rows: 1

   * - Layout
     - Band
     - Links
     - Skew
     - Delay
     - Requirement
     - Distance
     - Net pins
     - Net length
   * - Revision A
     - 8 to 15 ps
     - 169
     - -0.1 ps
     - 38.9 ps
     - 25.8 ps
     - 1.4 um
     - 3
     - 2.1 um
   * - Derivative
     - 8 to 15 ps
     - 276
     - -0.9 ps
     - 38.7 ps
     - 26.8 ps
     - 1.4 um
     - 3
     - 2.3 um
   * - Compact outline
     - 8 to 15 ps
     - 67
     - +2.2 ps
     - 41.7 ps
     - 30.5 ps
     - 1.6 um
     - 3
     - 3.0 um
   * - 1 GHz grade
     - 8 to 15 ps
     - 40
     - +0.4 ps
     - 40.2 ps
     - 27.4 ps
     - 1.9 um
     - 3
     - 3.3 um

In the derivative, 165 of the 276 links under 15 ps are in the context
cache and 85 in the WQE stage; in revision A, 75 and 62 of 169.

Findings
--------

- The shift links under 15 ps join neighbouring registers (medians of
  1.4 to 1.9 um apart) on short nets of three pins, with median skews of
  -0.9 to +2.2 ps. Their slack is the short clock-to-QN delay against the
  scan input's hold requirement; clock skew does not cause it.
- The derivative's links are like revision A's on the same outline: 276
  and 169 under 15 ps, 2,127 and 2,181 under 20 ps, mean delays 45.27 and
  45.02 ps. The compact outline and the grade, with 67 and 40 under 15 ps,
  have mean delays 1.6 to 1.8 ps and 1.2 to 1.4 ps longer at about the same
  requirement, which moves the dense part of the slack histogram (a few
  thousand links between 15 and 25 ps) up by about that much. The
  comparison of run 031 with the compact outline was therefore one of
  outlines more than of the derivative's memories.
- Why the links are about 1.5 ps faster on revision A's outline than on
  the compact outline and the grade was not traced; the grade's and the
  compact outline's clock trees differ from revision A's (skew and
  insertion delay in the README), which changes the clock edge at the
  launching registers.
- No change follows. The derivative's hold ECO pads these links as run
  031 describes; the sign-off's hold at FF was +14.5 ps (run 028).

Reproduce: ``make hold-ends`` and ``make CONFIG=qps_1g hold-ends``,
``make CONFIG=qps_cqrf hold-eco-ends`` and
``make CONFIG=qps_compact hold-eco-ends``; each prints the summary, which
``build/<configuration>/route/ends/shift_links_summary.txt`` keeps.
