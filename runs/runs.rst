Flow runs
=========

One row for each flow run that decided something; its record, in this folder, tells the cause, the change and
what stayed unchecked. Timing is at SS with ideal clocks, 5% OCV, 27 ps setup and 8 ps hold uncertainty, from the
flow's own constraints. Area is the standard-cell area without taps; the SRAMs add 10,629 um2.

=========================  ==============  ========  ========  =========  ========  =====  ==========
Record                     Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=========================  ==============  ========  ========  =========  ========  =====  ==========
``place_first.rst``        placement       +0.8      0.0       +14.3      0.0997    n/a    7,671
``grid_floorplan.rst``     floorplan       n/a       n/a       n/a        n/a       n/a    n/a
``constraints_early.rst``  placement       n/a       n/a       n/a        n/a       n/a    n/a
=========================  ==============  ========  ========  =========  ========  =====  ==========

Overflow is the global placer's final density overflow. No run has reached routing yet, so there is no DRC count.
