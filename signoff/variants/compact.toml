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
sources.VDD = [["M9", 17.96, 14.0], ["M9", 17.96, 18.0], ["M9", 17.96, 22.0], ["M9", 17.96, 26.0], ["M9", 17.96, 54.0], ["M9", 17.96, 58.0], ["M9", 17.96, 62.0], ["M9", 17.96, 66.0], ["M9", 17.96, 94.0], ["M9", 17.96, 98.0], ["M9", 17.96, 102.0], ["M9", 17.96, 106.0], ["M9", 60.16, 14.0], ["M9", 60.16, 18.0], ["M9", 60.16, 22.0], ["M9", 60.16, 26.0], ["M9", 60.16, 54.0], ["M9", 60.16, 58.0], ["M9", 60.16, 62.0], ["M9", 60.16, 66.0], ["M9", 60.16, 94.0], ["M9", 60.16, 98.0], ["M9", 60.16, 102.0], ["M9", 60.16, 106.0], ["M9", 92.56, 14.0], ["M9", 92.56, 18.0], ["M9", 92.56, 22.0], ["M9", 92.56, 26.0], ["M9", 92.56, 54.0], ["M9", 92.56, 58.0], ["M9", 92.56, 62.0], ["M9", 92.56, 66.0], ["M9", 92.56, 94.0], ["M9", 92.56, 98.0], ["M9", 92.56, 102.0], ["M9", 92.56, 106.0], ["M9", 103.36, 14.0], ["M9", 103.36, 18.0], ["M9", 103.36, 22.0], ["M9", 103.36, 26.0], ["M9", 103.36, 54.0], ["M9", 103.36, 58.0], ["M9", 103.36, 62.0], ["M9", 103.36, 66.0], ["M9", 103.36, 94.0], ["M9", 103.36, 98.0], ["M9", 103.36, 102.0], ["M9", 103.36, 106.0], ["M9", 135.76, 14.0], ["M9", 135.76, 18.0], ["M9", 135.76, 22.0], ["M9", 135.76, 26.0], ["M9", 135.76, 54.0], ["M9", 135.76, 58.0], ["M9", 135.76, 62.0], ["M9", 135.76, 66.0], ["M9", 135.76, 94.0], ["M9", 135.76, 98.0], ["M9", 135.76, 102.0], ["M9", 135.76, 106.0], ["M9", 146.56, 14.0], ["M9", 146.56, 18.0], ["M9", 146.56, 22.0], ["M9", 146.56, 26.0], ["M9", 146.56, 54.0], ["M9", 146.56, 58.0], ["M9", 146.56, 62.0], ["M9", 146.56, 66.0], ["M9", 146.56, 94.0], ["M9", 146.56, 98.0], ["M9", 146.56, 102.0], ["M9", 146.56, 106.0], ["M9", 178.96, 14.0], ["M9", 178.96, 18.0], ["M9", 178.96, 22.0], ["M9", 178.96, 26.0], ["M9", 178.96, 54.0], ["M9", 178.96, 58.0], ["M9", 178.96, 62.0], ["M9", 178.96, 66.0], ["M9", 178.96, 94.0], ["M9", 178.96, 98.0], ["M9", 178.96, 102.0], ["M9", 178.96, 106.0]]
sources.VSS = [["M9", 36.56, 34.0], ["M9", 36.56, 38.0], ["M9", 36.56, 42.0], ["M9", 36.56, 46.0], ["M9", 36.56, 74.0], ["M9", 36.56, 78.0], ["M9", 36.56, 82.0], ["M9", 36.56, 86.0], ["M9", 36.56, 114.0], ["M9", 36.56, 118.0], ["M9", 36.56, 122.0], ["M9", 47.36, 34.0], ["M9", 47.36, 38.0], ["M9", 47.36, 42.0], ["M9", 47.36, 46.0], ["M9", 47.36, 74.0], ["M9", 47.36, 78.0], ["M9", 47.36, 82.0], ["M9", 47.36, 86.0], ["M9", 47.36, 114.0], ["M9", 47.36, 118.0], ["M9", 47.36, 122.0], ["M9", 79.76, 34.0], ["M9", 79.76, 38.0], ["M9", 79.76, 42.0], ["M9", 79.76, 46.0], ["M9", 79.76, 74.0], ["M9", 79.76, 78.0], ["M9", 79.76, 82.0], ["M9", 79.76, 86.0], ["M9", 79.76, 114.0], ["M9", 79.76, 118.0], ["M9", 79.76, 122.0], ["M9", 112.16, 34.0], ["M9", 112.16, 38.0], ["M9", 112.16, 42.0], ["M9", 112.16, 46.0], ["M9", 112.16, 74.0], ["M9", 112.16, 78.0], ["M9", 112.16, 82.0], ["M9", 112.16, 86.0], ["M9", 112.16, 114.0], ["M9", 112.16, 118.0], ["M9", 112.16, 122.0], ["M9", 122.96, 34.0], ["M9", 122.96, 38.0], ["M9", 122.96, 42.0], ["M9", 122.96, 46.0], ["M9", 122.96, 74.0], ["M9", 122.96, 78.0], ["M9", 122.96, 82.0], ["M9", 122.96, 86.0], ["M9", 122.96, 114.0], ["M9", 122.96, 118.0], ["M9", 122.96, 122.0], ["M9", 155.36, 34.0], ["M9", 155.36, 38.0], ["M9", 155.36, 42.0], ["M9", 155.36, 46.0], ["M9", 155.36, 74.0], ["M9", 155.36, 78.0], ["M9", 155.36, 82.0], ["M9", 155.36, 86.0], ["M9", 155.36, 114.0], ["M9", 155.36, 118.0], ["M9", 155.36, 122.0], ["M9", 166.16, 34.0], ["M9", 166.16, 38.0], ["M9", 166.16, 42.0], ["M9", 166.16, 46.0], ["M9", 166.16, 74.0], ["M9", 166.16, 78.0], ["M9", 166.16, 82.0], ["M9", 166.16, 86.0], ["M9", 166.16, 114.0], ["M9", 166.16, 118.0], ["M9", 166.16, 122.0]]
# end of bump feed points
workload = "test=workload"
# The specification's macro power for IR, as in the base
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 5.0
