03: project checks on bad inputs
================================

Each CI check of the bank was run once on an input with a known fault, made
from the placed design of run 02, and failed as it should. The faulty inputs
were made in the build folder and are not kept.

.. list-table::
   :header-rows: 1

   * - fault planted
     - check
     - result
   * - an output delay naming a port that does not exist
     - placement check, constraint names
     - FAIL, ``get_ports no_such_port``
   * - no output delay on ``scan_out``
     - placement check, constrained endpoints
     - FAIL, ``There are 2 unconstrained endpoints``
   * - ``u_data_way0_copy_b`` moved onto ``u_data_way0_copy_a``
     - placement check, macros and cell placement
     - FAIL, macro overlap and 585 cells over the macro
   * - the same moved macro
     - floorplan check, keep-outs and macro orientation
     - FAIL, 796 cells inside the keep-out, no macro faces copy B
   * - top routing layer target set to M5
     - floorplan check, routing layers
     - FAIL, the flow routes to M6 and the grid has M6 wires
   * - one AND2 of the placed netlist made an OR2
     - equivalence
     - NOT-EQUIVALENT, exit 1

The placement check also failed on a real fault in run 02, the unconnected
scan buffers. The floorplan check passes on run 02 with a utilization of
51.6%, chains of 1,588 flops, and a scan enable that reaches every scan
flop through buffers and inverter pairs.
