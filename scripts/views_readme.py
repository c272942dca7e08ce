import os
import re
import sys

views, check_log, rules = sys.argv[1:4]

with open(rules) as file:
    models = len(re.findall(r"^DensityModel\s", file.read(), re.M))
with open(check_log) as file:
    log = file.read()
if not re.search(r"^views: PASS", log, re.M):
    sys.exit(f"{check_log} has no passing check")
errors = re.findall(r"^views: (\w+) model against flat timing, (\d+) port arcs .*worst error ([-+0-9.]+) ps at (.*)$",
                    log, re.M)
if not errors:
    sys.exit(f"{check_log} has no comparison with flat timing")
handoff = re.findall(r"^views: (\w+) (\w+) hand-off against committed constraints, (\d+) port arcs .*worst error "
                     r"([-+0-9.]+) ps at (.*)$", log, re.M)
if not handoff:
    sys.exit(f"{check_log} has no comparison of the hand-off constraints")
references = re.findall(r"^views: lme_(\w+)\.sdc counts (\w+) from (.*)$", log, re.M)
if not references:
    sys.exit(f"{check_log} names no reference pin of the hand-off constraints")
with open(os.path.join(views, "lme.lef")) as file:
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", file.read(), re.M).groups()

contents = {
    "lme.gds": "layout of the block with the cells' layouts merged in",
    "lme.v": "routed netlist without fill, tap and decap cells",
    "lme_physical.v": "routed netlist with every cell and the supplies VDD and VSS",
    "lme.lef": "abstract",
    "lme_func.sdc": "constraints of the functional mode, for the routed netlist",
    "lme_shift.sdc": "constraints of the scan shift mode, for the routed netlist",
}
for corner in ("ss", "tt", "ff"):
    contents[f"lme_{corner}.lib"] = f"timing model at {corner.upper()}"
    contents[f"lme_{corner}.spef"] = f"parasitics for {corner.upper()}"


def table(headings, rows):
    widths = [max(len(row[column]) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, headings] + rows + [rule]
    lines[1:-1] = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines[1:-1]]
    lines.insert(2, rule)
    return "\n".join("   " + line for line in lines)


files = table(("File", "kB", "Contents"),
              [(f"``{name}``", f"{os.path.getsize(os.path.join(views, name)) / 1e3:,.0f}", text)
               for name, text in contents.items()])
comparison = table(("Corner", "Port arcs", "Worst error (ps)", "At"),
                   [(corner.upper(), arcs, error, arc) for corner, arcs, error, arc in errors])

pins = table(("Mode", "Clock", "Reference pin"),
             [(mode, f"``{clock}``", f"``{pin}``") for mode, clock, pin in references])
constraints = table(("Mode", "Corner", "Port arcs", "Worst error (ps)", "At"),
                    [(mode, corner.upper(), arcs, error, arc) for corner, mode, arcs, error, arc in handoff])

rule_text = "one model" if models == 1 else f"{models} models"

print(f"""Views of lme
============

These are the views of the routed block ``lme`` for a top that places it as a
hard macro. The outline is {size[0]} x {size[1]} um. Every view is written from
the same routed layout, and ``make views`` checks them against each other
before this file is written.

.. table::

{files}

Layout
------

``lme.gds`` holds the standard cells of the RVT and LVT flavours with their
layouts from the kit, the filler, decap and tap cells, and the routing and
supply grid of the block. The four memory types are empty cells, as the kit
has no layout for them: the top must replace them by the memories' own
layouts.

``lme.lef`` gives the outline, each signal pin on its edge and layer as it was
placed, and the supplies VDD and VSS as their straps on M8 and M9. M1 to M7
are blocked over the whole outline. M8 and M9 carry no signal wire inside the
block.

Timing models
-------------

The models were written one corner at a time from the routed design with its
extracted parasitics, under the functional mode's constraints without
``set_driving_cell``. They hold setup and hold from each input to its
registers, clock to output, and the clock pins of ``clk`` and ``pclk``.

The block's on-chip variation is part of the setup and hold values at the
inputs, but not of the clock-to-output delays, and clock uncertainty is in
neither. The top must therefore apply its own cell and net derates to the
block's arcs and its own uncertainty. With the derates and uncertainty of the
functional mode set that way, the models' port slacks were compared with flat
timing of ``lme.v`` and its parasitics on every timed port arc of both
clocks. The error is the model's slack less the flat one:

.. table::

{comparison}

The resets ``rst_n`` and ``presetn``, and the crossings between the clocks,
are bounded in the block by ``set_max_delay -ignore_clock_latency``. A model
refers such arcs to its clock pin with the clock latency inside, so the top
must check them as recovery or setup arcs with that latency counted. The
comparison above does so on both sides. Applied to a model with
``-ignore_clock_latency``, the bound is optimistic by the block's clock
latency.

The ``area`` of a model is the cell area of the block, not its outline.
Path exceptions with ``-to`` are left out of the models, which can only make
them tighter.

Parasitics
----------

The parasitics are extracted from the routed DEF by OpenRCX, with the kit's
extraction rules and the platform's via resistances, as the sign-off extracts
them. The rules hold {rule_text}, with no variant for a corner. The three SPEF
files are therefore written from one extraction and are equal. They are kept
under the corners' names so that a top can read one for each corner.

Constraints
-----------

``lme_func.sdc`` and ``lme_shift.sdc`` are the block's constraints of the
two modes, written from the committed constraints for this layout. The port
budgets count from the registers' mean clock arrival, so every port delay is
given with ``-reference_pin`` on the clock pin of the register nearest that
mean at every corner:

.. table::

{pins}

The files use standard SDC commands only, source no other file and set the
clocks propagated. Times are in ps and loads in fF, the units of the kit's
libraries. The files are meant for flat timing of ``lme.v`` with its
parasitics. Timed so, each file was compared with the committed constraints as
the sign-off reads them, at each corner in a session of its own. The sign-off
picks the register nearest the mean at that corner alone, which can be another
one with the same mean but other early and late arrivals. The error is the
port slack under the file less the one under the committed constraints:

.. table::

{constraints}

The bounds on the resets and on the crossings keep ``set_max_delay
-ignore_clock_latency``. A top that times the block through its models takes
its own budgets at the block's ports.
""")
