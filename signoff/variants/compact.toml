# Variant compact (make VARIANT=compact): the derivative outline, signed off as
# brezice_gdr-compact. Only what differs from the base is here.

# The derivative's die area goal: 80% of the base's 30,355 um2
[[goal]]
figure = "die_area_um2"
max = 24284

# Hand-off views committed under views/compact/ equal the ones that make views
# builds from the layout that this run judges
[[rebuilt]]
committed = "views/compact/brezice_gdr.lef"
built = "build/views-compact/brezice_gdr.lef"

[[rebuilt]]
committed = "views/compact/*.lib"
built = "build/views-compact/*.lib"

[power]
# bump feed points, written by flow/bump_sources.py from build/flow/results/asap7/brezice_gdr/compact/6_final.odb
sources.VDD = []
sources.VSS = []
# end of bump feed points
workload = "test=workload"
# The specification's macro power for IR, as in the base
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0
