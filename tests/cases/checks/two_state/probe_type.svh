// Two-state probes read x and z as 0, as every variable of a two-state simulation would.
typedef bit probe_t;
