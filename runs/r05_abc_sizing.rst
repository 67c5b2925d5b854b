R5: ABC sizing steps crash, mapping alone
==========================================

On a fresh machine the synthesis of the unchanged RTL stopped in ABC::

    26.1. Extracting gate netlist of module `\sre' to `<abc-temp-dir>/input.blif'..
    ERROR: ABC failed with status B

Running ``yosys-abc`` on the script that Yosys had left in its temporary
folder, one command at a time, showed a segmentation fault in the first
command of ORFS's area script that uses ABC's gate-sizing timer
(``stime -c``). With ``stime`` left out, ``buffer -c`` crashed in the same
way. The same two commands crash on a netlist of two gates with the ASAP7
SIMPLE library alone, with and without ``read_constr``, from the cached SCL
and from the Liberty files, and run cleanly on the same netlist with a
sky130 library. The fault is in the installed ABC with these libraries, not
in the design.

Synthesis now runs the mapping steps of that script only
(``strash; dch; map -B 0.9; topo``) and leaves buffering and sizing to
placement repair, which already ran ``repair_design`` and
``repair_timing``.

==================================== ============ ============
Figure                               R3 (area     R5 (mapping
                                     script)      steps only)
==================================== ============ ============
Synthesized cells                    65,188       54,558
Standard-cell area, synthesis (µm²)  7,702        6,946
Placed cells, taps aside             63,947       56,835
WNS at placement, SS (ps)            +26.5        +23.4
==================================== ============ ============

Most of the 10,600 fewer cells are the buffers that ``buffer -c`` put on
high-fanout nets; ``repair_design`` inserted 138 buffers on 6 nets in their
place. The die that the floorplan script derives from the synthesized area
shrank from 114.858 µm × 227.610 µm to 111.618 µm × 221.130 µm.

Not checked: whether a newer ABC sizes ASAP7 netlists again.
