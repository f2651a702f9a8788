r11: idle power share
=====================

The sign-off command measured the power of the final netlists of both levels in two windows of the testbench (commit 0040d38): the idle run after the last duplicate key has expired, with every clock running, no candidates, the queues empty, ready high and xoff low, and the workload run while every queue is loaded. The script sums the top's standard-cell power with four times the partition's, each being its power less its macros.

::

    idle power: build/signoff/power_top_idle/report.json: 5.037 mW of standard cells
    idle power: build/signoff/power_sq_idle/report.json: 0.005 mW of standard cells
    idle power: build/signoff/power_top_load/report.json: 29.223 mW of standard cells
    idle power: build/signoff/power_sq_load/report.json: 27.807 mW of standard cells
    idle power: idle 5.059 mW, full load 140.451 mW, share 3.6% (limit 15%)
    IDLE POWER PASS

Idle, the partitions' clocks stop at their regional gates, and what remains is the top's ungated input, synchronizer and hold-over registers and its clock trunk. The partition's figure is that of u_station0, which the sign-off command measures, counted for all four; the four see similar traffic in the workload.
