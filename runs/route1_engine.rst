First global route of the top
=============================

The top was placed on the routed partition's LEF and Liberty views, its clock
tree was built, and global routing ended with congestion::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        539001   125359     23.26%       3 /  0 / 229
    M4        497221   123404     24.82%       3 /  0 / 225
    M6        371140    81954     22.08%       2 /  0 / 234
    M7        410379    15726      3.83%       0 /  1 / 149
    Total    3007714   607273     20.19%       8 /  5 / 1090
    global route, ss: setup WNS -124.5 ps, TNS -1392.3 ps

Usage is low on every layer, so the overflow is local. The congestion report
places it over ``u_head1`` near the north edge, on ``m_axis_tdata`` nets with
horizontal demand where the capacity is 0::

    violation type: Horizontal congestion
        srcs: net:m_axis_tdata[108]
        comment: capacity:0 usage:1 overflow:1
        bbox = (184.1100, 217.1700) - (184.6800, 217.7400)

Over a partition the top owns only M7, which is vertical, so an output net
cannot move sideways there. Each ``m_axis`` net must make its horizontal run
inside the spine and rise straight to its pin on M7. The pins stand on the
north edge at x positions that do not line up with free M7 tracks above the
output register's columns, so the router tried to jog over the partition.
The same nets are the worst setup paths after repair at global route::

    u_stream_out.port_data[90]_reg/QN   m_axis_tdata[90] (output)   -255.86
    u_stream_out.port_data[118]_reg/QN  m_axis_tdata[118] (output)  -158.94

The fix for the next run is in the pin plan, not in router settings: place
the north pins on M7 tracks that are free of the power straps, in the x range
above the output stage, and put the output register's columns under them,
so every net rises straight. Detailed routing was started on this congested
result and had not finished when the session ended, so no router DRC count,
GDS, sign-off or flat timing of the top exists yet.
