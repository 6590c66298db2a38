Run 02: trial placement and the descriptor-ready path
=====================================================

The trial placement of the 48-entry netlist (65,411 cells) on the designed
floorplan gave a 272.05 x 182.79 um die at 55.7% utilization after detailed
placement, with 78,113 placed instances including 6,323 taps and end caps.
Timing with ideal clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS / TNS at SS (ps)
     - Hold at SS
     - Hold at FF
   * - func
     - -23.7 / -1,955
     - +35.0
     - +9.4
   * - capture
     - -23.7 / -1,955
     - +28.4
     - +8.2
   * - bist
     - -23.7 / -1,955
     - +35.0
     - +9.4
   * - shift
     - +2,109.7 / 0
     - +28.4
     - +8.2

Every failing endpoint (123) was ``desc_ready`` into ``u_stripe_issue.desc_data``.
The east-edge input arrives at 55% of the period, and it drove the load
enables of all 130 descriptor output flops. We changed the RTL so that two
beat registers serve the pins in turn and ``desc_ready`` reaches only 12
flops (commit d6ec3ae). The nearest other paths had 40 ps (directory) and
50 ps (in-flight) to spare.

A second finding came from the first routing trial on the same floorplan:
the in-flight SRAMs stood 12 nm off the M4 track grid, and detailed routing
was left with 18,515 violations. With the macros on multiples of 2.16 um from
the core edge, only 3 remained (commit da8fc57).

This run was made from a working tree while the RTL was still changing, so
its figures stand only as the reason for the two fixes. Run 03 repeats the
flow from a commit.
