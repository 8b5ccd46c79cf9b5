record_hold_buffers $::hold_before global_route
