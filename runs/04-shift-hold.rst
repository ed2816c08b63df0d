Run 04: hold in shift mode
==========================

The first routed layout passed the layout checks of sign-off, but hold in
shift mode at the fast corner had only +0.027 ns, from ``scan_in[6]`` (input
delay 0 from the mean arrival) to
``u_results.g_entry[14].entry_data[43]/SCD``. The flow times only the
functional constraints, which exclude hold from the scan inputs, so no step
had repaired that path. Extraction in the flow also read +0.046 ns where
sign-off, with its capacitance scaled by 0.88 at the fast corner, read
+0.034 ns.

The ECO stage now runs two passes on the routed database, functional then
shift, each on parasitics extracted with sign-off's scaling. On the next
netlist the shift pass found -0.016 ns at ``u_engine.word[7]/SCD`` (fast) and
-0.024 ns (slow), added 1,450 hold buffers (0.8% of the area, since every end
under the 0.1 ns margin was padded) and rerouted 2,724 nets with no router
violation. Sign-off hold went from +0.027 to +0.131 ns.
