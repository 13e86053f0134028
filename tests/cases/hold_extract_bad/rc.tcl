# Bad case of the hold check's extraction: V12 is no cut of the kit's
# technology LEF, so the extraction must stop.
set_layer_rc -via V1 -resistance 1.72E-02
set_layer_rc -via V12 -resistance 1.72E-02
