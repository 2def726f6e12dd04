# The base constraints hold everything but the stream budgets, which are
# stated again below and replace the base's 40% on the same ports.
source [file join [file dirname [info script]] attn_engine_func.sdc]

# INPUT STREAM
set input_stream_budget [expr {0.52 * $core_period}]
set input_stream_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tlast}]
set input_stream_outputs [get_ports {s_axis_tready}]
set_input_delay {*}$core_outside -max $input_stream_budget $input_stream_inputs
set_output_delay {*}$core_outside -max $input_stream_budget $input_stream_outputs

# OUTPUT STREAM
set output_stream_budget [expr {0.50 * $core_period}]
set output_stream_inputs [get_ports {m_axis_tready}]
set output_stream_outputs [get_ports {m_axis_tvalid m_axis_tdata* m_axis_tlast}]
set_input_delay {*}$core_outside -max $output_stream_budget $output_stream_inputs
set_output_delay {*}$core_outside -max $output_stream_budget $output_stream_outputs
