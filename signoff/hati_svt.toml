# ============================================================================
# hati_svt.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/hati_svt.limits.toml"
design  = "design.json"
patience = 3

# ---------------------------------------------------------------- files

[files]
synth = "build/hati_svt/synth.v"
def   = "build/hati_svt/13_eco_shift.def"
gds   = "build/hati_svt/hati_svt.gds"

# ---------------------------------------------------------------- power

# Flip-chip bumps every 50 um for each supply, half a pitch apart, fed on
# the M9 straps under each 16 um pad
[power]
to_ns = "idle_from_ns"
sources.VDD = [
    ["M9", 28.580, 19.000],
    ["M9", 28.580, 25.000],
    ["M9", 28.580, 31.000],
    ["M9", 18.580, 19.000],
    ["M9", 18.580, 25.000],
    ["M9", 18.580, 31.000],
    ["M9", 28.580, 69.000],
    ["M9", 28.580, 75.000],
    ["M9", 28.580, 81.000],
    ["M9", 18.580, 69.000],
    ["M9", 18.580, 75.000],
    ["M9", 18.580, 81.000],
    ["M9", 28.580, 119.000],
    ["M9", 28.580, 125.000],
    ["M9", 28.580, 131.000],
    ["M9", 18.580, 119.000],
    ["M9", 18.580, 125.000],
    ["M9", 18.580, 131.000],
    ["M9", 28.580, 169.000],
    ["M9", 28.580, 175.000],
    ["M9", 28.580, 181.000],
    ["M9", 18.580, 169.000],
    ["M9", 18.580, 175.000],
    ["M9", 18.580, 181.000],
    ["M9", 28.580, 219.000],
    ["M9", 28.580, 225.000],
    ["M9", 28.580, 231.000],
    ["M9", 18.580, 219.000],
    ["M9", 18.580, 225.000],
    ["M9", 18.580, 231.000],
    ["M9", 28.580, 269.000],
    ["M9", 28.580, 275.000],
    ["M9", 28.580, 281.000],
    ["M9", 18.580, 269.000],
    ["M9", 18.580, 275.000],
    ["M9", 18.580, 281.000],
    ["M9", 78.580, 19.000],
    ["M9", 78.580, 25.000],
    ["M9", 78.580, 31.000],
    ["M9", 68.580, 19.000],
    ["M9", 68.580, 25.000],
    ["M9", 68.580, 31.000],
    ["M9", 78.580, 69.000],
    ["M9", 78.580, 75.000],
    ["M9", 78.580, 81.000],
    ["M9", 68.580, 69.000],
    ["M9", 68.580, 75.000],
    ["M9", 68.580, 81.000],
    ["M9", 78.580, 119.000],
    ["M9", 78.580, 125.000],
    ["M9", 78.580, 131.000],
    ["M9", 68.580, 119.000],
    ["M9", 68.580, 125.000],
    ["M9", 68.580, 131.000],
    ["M9", 78.580, 169.000],
    ["M9", 78.580, 175.000],
    ["M9", 78.580, 181.000],
    ["M9", 68.580, 169.000],
    ["M9", 68.580, 175.000],
    ["M9", 68.580, 181.000],
    ["M9", 78.580, 219.000],
    ["M9", 78.580, 225.000],
    ["M9", 78.580, 231.000],
    ["M9", 68.580, 219.000],
    ["M9", 68.580, 225.000],
    ["M9", 68.580, 231.000],
    ["M9", 78.580, 269.000],
    ["M9", 78.580, 275.000],
    ["M9", 78.580, 281.000],
    ["M9", 68.580, 269.000],
    ["M9", 68.580, 275.000],
    ["M9", 68.580, 281.000],
    ["M9", 128.580, 19.000],
    ["M9", 128.580, 25.000],
    ["M9", 128.580, 31.000],
    ["M9", 118.580, 19.000],
    ["M9", 118.580, 25.000],
    ["M9", 118.580, 31.000],
    ["M9", 128.580, 69.000],
    ["M9", 128.580, 75.000],
    ["M9", 128.580, 81.000],
    ["M9", 118.580, 69.000],
    ["M9", 118.580, 75.000],
    ["M9", 118.580, 81.000],
    ["M9", 128.580, 119.000],
    ["M9", 128.580, 125.000],
    ["M9", 128.580, 131.000],
    ["M9", 118.580, 119.000],
    ["M9", 118.580, 125.000],
    ["M9", 118.580, 131.000],
    ["M9", 128.580, 169.000],
    ["M9", 128.580, 175.000],
    ["M9", 128.580, 181.000],
    ["M9", 118.580, 169.000],
    ["M9", 118.580, 175.000],
    ["M9", 118.580, 181.000],
    ["M9", 128.580, 219.000],
    ["M9", 128.580, 225.000],
    ["M9", 128.580, 231.000],
    ["M9", 118.580, 219.000],
    ["M9", 118.580, 225.000],
    ["M9", 118.580, 231.000],
    ["M9", 128.580, 269.000],
    ["M9", 128.580, 275.000],
    ["M9", 128.580, 281.000],
    ["M9", 118.580, 269.000],
    ["M9", 118.580, 275.000],
    ["M9", 118.580, 281.000],
    ["M9", 178.580, 19.000],
    ["M9", 178.580, 25.000],
    ["M9", 178.580, 31.000],
    ["M9", 168.580, 19.000],
    ["M9", 168.580, 25.000],
    ["M9", 168.580, 31.000],
    ["M9", 178.580, 69.000],
    ["M9", 178.580, 75.000],
    ["M9", 178.580, 81.000],
    ["M9", 168.580, 69.000],
    ["M9", 168.580, 75.000],
    ["M9", 168.580, 81.000],
    ["M9", 178.580, 119.000],
    ["M9", 178.580, 125.000],
    ["M9", 178.580, 131.000],
    ["M9", 168.580, 119.000],
    ["M9", 168.580, 125.000],
    ["M9", 168.580, 131.000],
    ["M9", 178.580, 169.000],
    ["M9", 178.580, 175.000],
    ["M9", 178.580, 181.000],
    ["M9", 168.580, 169.000],
    ["M9", 168.580, 175.000],
    ["M9", 168.580, 181.000],
    ["M9", 178.580, 219.000],
    ["M9", 178.580, 225.000],
    ["M9", 178.580, 231.000],
    ["M9", 168.580, 219.000],
    ["M9", 168.580, 225.000],
    ["M9", 168.580, 231.000],
    ["M9", 178.580, 269.000],
    ["M9", 178.580, 275.000],
    ["M9", 178.580, 281.000],
    ["M9", 168.580, 269.000],
    ["M9", 168.580, 275.000],
    ["M9", 168.580, 281.000],
    ["M9", 228.580, 19.000],
    ["M9", 228.580, 25.000],
    ["M9", 228.580, 31.000],
    ["M9", 218.580, 19.000],
    ["M9", 218.580, 25.000],
    ["M9", 218.580, 31.000],
    ["M9", 228.580, 69.000],
    ["M9", 228.580, 75.000],
    ["M9", 228.580, 81.000],
    ["M9", 218.580, 69.000],
    ["M9", 218.580, 75.000],
    ["M9", 218.580, 81.000],
    ["M9", 228.580, 119.000],
    ["M9", 228.580, 125.000],
    ["M9", 228.580, 131.000],
    ["M9", 218.580, 119.000],
    ["M9", 218.580, 125.000],
    ["M9", 218.580, 131.000],
    ["M9", 228.580, 169.000],
    ["M9", 228.580, 175.000],
    ["M9", 228.580, 181.000],
    ["M9", 218.580, 169.000],
    ["M9", 218.580, 175.000],
    ["M9", 218.580, 181.000],
    ["M9", 228.580, 219.000],
    ["M9", 228.580, 225.000],
    ["M9", 228.580, 231.000],
    ["M9", 218.580, 219.000],
    ["M9", 218.580, 225.000],
    ["M9", 218.580, 231.000],
    ["M9", 228.580, 269.000],
    ["M9", 228.580, 275.000],
    ["M9", 228.580, 281.000],
    ["M9", 218.580, 269.000],
    ["M9", 218.580, 275.000],
    ["M9", 218.580, 281.000],
    ["M9", 278.580, 19.000],
    ["M9", 278.580, 25.000],
    ["M9", 278.580, 31.000],
    ["M9", 268.580, 19.000],
    ["M9", 268.580, 25.000],
    ["M9", 268.580, 31.000],
    ["M9", 278.580, 69.000],
    ["M9", 278.580, 75.000],
    ["M9", 278.580, 81.000],
    ["M9", 268.580, 69.000],
    ["M9", 268.580, 75.000],
    ["M9", 268.580, 81.000],
    ["M9", 278.580, 119.000],
    ["M9", 278.580, 125.000],
    ["M9", 278.580, 131.000],
    ["M9", 268.580, 119.000],
    ["M9", 268.580, 125.000],
    ["M9", 268.580, 131.000],
    ["M9", 278.580, 169.000],
    ["M9", 278.580, 175.000],
    ["M9", 278.580, 181.000],
    ["M9", 268.580, 169.000],
    ["M9", 268.580, 175.000],
    ["M9", 268.580, 181.000],
    ["M9", 278.580, 219.000],
    ["M9", 278.580, 225.000],
    ["M9", 278.580, 231.000],
    ["M9", 268.580, 219.000],
    ["M9", 268.580, 225.000],
    ["M9", 268.580, 231.000],
    ["M9", 278.580, 269.000],
    ["M9", 278.580, 275.000],
    ["M9", 278.580, 281.000],
    ["M9", 268.580, 269.000],
    ["M9", 268.580, 275.000],
    ["M9", 268.580, 281.000],
    ["M9", 328.580, 19.000],
    ["M9", 328.580, 25.000],
    ["M9", 328.580, 31.000],
    ["M9", 318.580, 19.000],
    ["M9", 318.580, 25.000],
    ["M9", 318.580, 31.000],
    ["M9", 328.580, 69.000],
    ["M9", 328.580, 75.000],
    ["M9", 328.580, 81.000],
    ["M9", 318.580, 69.000],
    ["M9", 318.580, 75.000],
    ["M9", 318.580, 81.000],
    ["M9", 328.580, 119.000],
    ["M9", 328.580, 125.000],
    ["M9", 328.580, 131.000],
    ["M9", 318.580, 119.000],
    ["M9", 318.580, 125.000],
    ["M9", 318.580, 131.000],
    ["M9", 328.580, 169.000],
    ["M9", 328.580, 175.000],
    ["M9", 328.580, 181.000],
    ["M9", 318.580, 169.000],
    ["M9", 318.580, 175.000],
    ["M9", 318.580, 181.000],
    ["M9", 328.580, 219.000],
    ["M9", 328.580, 225.000],
    ["M9", 328.580, 231.000],
    ["M9", 318.580, 219.000],
    ["M9", 318.580, 225.000],
    ["M9", 318.580, 231.000],
    ["M9", 328.580, 269.000],
    ["M9", 328.580, 275.000],
    ["M9", 328.580, 281.000],
    ["M9", 318.580, 269.000],
    ["M9", 318.580, 275.000],
    ["M9", 318.580, 281.000],
    ["M9", 378.580, 19.000],
    ["M9", 378.580, 25.000],
    ["M9", 378.580, 31.000],
    ["M9", 368.580, 19.000],
    ["M9", 368.580, 25.000],
    ["M9", 368.580, 31.000],
    ["M9", 378.580, 69.000],
    ["M9", 378.580, 75.000],
    ["M9", 378.580, 81.000],
    ["M9", 368.580, 69.000],
    ["M9", 368.580, 75.000],
    ["M9", 368.580, 81.000],
    ["M9", 378.580, 119.000],
    ["M9", 378.580, 125.000],
    ["M9", 378.580, 131.000],
    ["M9", 368.580, 119.000],
    ["M9", 368.580, 125.000],
    ["M9", 368.580, 131.000],
    ["M9", 378.580, 169.000],
    ["M9", 378.580, 175.000],
    ["M9", 378.580, 181.000],
    ["M9", 368.580, 169.000],
    ["M9", 368.580, 175.000],
    ["M9", 368.580, 181.000],
    ["M9", 378.580, 219.000],
    ["M9", 378.580, 225.000],
    ["M9", 378.580, 231.000],
    ["M9", 368.580, 219.000],
    ["M9", 368.580, 225.000],
    ["M9", 368.580, 231.000],
    ["M9", 378.580, 269.000],
    ["M9", 378.580, 275.000],
    ["M9", 378.580, 281.000],
    ["M9", 368.580, 269.000],
    ["M9", 368.580, 275.000],
    ["M9", 368.580, 281.000],
    ["M9", 428.580, 19.000],
    ["M9", 428.580, 25.000],
    ["M9", 428.580, 31.000],
    ["M9", 418.580, 19.000],
    ["M9", 418.580, 25.000],
    ["M9", 418.580, 31.000],
    ["M9", 428.580, 69.000],
    ["M9", 428.580, 75.000],
    ["M9", 428.580, 81.000],
    ["M9", 418.580, 69.000],
    ["M9", 418.580, 75.000],
    ["M9", 418.580, 81.000],
    ["M9", 428.580, 119.000],
    ["M9", 428.580, 125.000],
    ["M9", 428.580, 131.000],
    ["M9", 418.580, 119.000],
    ["M9", 418.580, 125.000],
    ["M9", 418.580, 131.000],
    ["M9", 428.580, 169.000],
    ["M9", 428.580, 175.000],
    ["M9", 428.580, 181.000],
    ["M9", 418.580, 169.000],
    ["M9", 418.580, 175.000],
    ["M9", 418.580, 181.000],
    ["M9", 428.580, 219.000],
    ["M9", 428.580, 225.000],
    ["M9", 428.580, 231.000],
    ["M9", 418.580, 219.000],
    ["M9", 418.580, 225.000],
    ["M9", 418.580, 231.000],
    ["M9", 428.580, 269.000],
    ["M9", 428.580, 275.000],
    ["M9", 428.580, 281.000],
    ["M9", 418.580, 269.000],
    ["M9", 418.580, 275.000],
    ["M9", 418.580, 281.000],
    ["M9", 478.580, 19.000],
    ["M9", 478.580, 25.000],
    ["M9", 478.580, 31.000],
    ["M9", 468.580, 19.000],
    ["M9", 468.580, 25.000],
    ["M9", 468.580, 31.000],
    ["M9", 478.580, 69.000],
    ["M9", 478.580, 75.000],
    ["M9", 478.580, 81.000],
    ["M9", 468.580, 69.000],
    ["M9", 468.580, 75.000],
    ["M9", 468.580, 81.000],
    ["M9", 478.580, 119.000],
    ["M9", 478.580, 125.000],
    ["M9", 478.580, 131.000],
    ["M9", 468.580, 119.000],
    ["M9", 468.580, 125.000],
    ["M9", 468.580, 131.000],
    ["M9", 478.580, 169.000],
    ["M9", 478.580, 175.000],
    ["M9", 478.580, 181.000],
    ["M9", 468.580, 169.000],
    ["M9", 468.580, 175.000],
    ["M9", 468.580, 181.000],
    ["M9", 478.580, 219.000],
    ["M9", 478.580, 225.000],
    ["M9", 478.580, 231.000],
    ["M9", 468.580, 219.000],
    ["M9", 468.580, 225.000],
    ["M9", 468.580, 231.000],
    ["M9", 478.580, 269.000],
    ["M9", 478.580, 275.000],
    ["M9", 478.580, 281.000],
    ["M9", 468.580, 269.000],
    ["M9", 468.580, 275.000],
    ["M9", 468.580, 281.000],
    ["M9", 528.580, 19.000],
    ["M9", 528.580, 25.000],
    ["M9", 528.580, 31.000],
    ["M9", 518.580, 19.000],
    ["M9", 518.580, 25.000],
    ["M9", 518.580, 31.000],
    ["M9", 528.580, 69.000],
    ["M9", 528.580, 75.000],
    ["M9", 528.580, 81.000],
    ["M9", 518.580, 69.000],
    ["M9", 518.580, 75.000],
    ["M9", 518.580, 81.000],
    ["M9", 528.580, 119.000],
    ["M9", 528.580, 125.000],
    ["M9", 528.580, 131.000],
    ["M9", 518.580, 119.000],
    ["M9", 518.580, 125.000],
    ["M9", 518.580, 131.000],
    ["M9", 528.580, 169.000],
    ["M9", 528.580, 175.000],
    ["M9", 528.580, 181.000],
    ["M9", 518.580, 169.000],
    ["M9", 518.580, 175.000],
    ["M9", 518.580, 181.000],
    ["M9", 528.580, 219.000],
    ["M9", 528.580, 225.000],
    ["M9", 528.580, 231.000],
    ["M9", 518.580, 219.000],
    ["M9", 518.580, 225.000],
    ["M9", 518.580, 231.000],
    ["M9", 528.580, 269.000],
    ["M9", 528.580, 275.000],
    ["M9", 528.580, 281.000],
    ["M9", 518.580, 269.000],
    ["M9", 518.580, 275.000],
    ["M9", 518.580, 281.000],
    ["M9", 578.580, 19.000],
    ["M9", 578.580, 25.000],
    ["M9", 578.580, 31.000],
    ["M9", 568.580, 19.000],
    ["M9", 568.580, 25.000],
    ["M9", 568.580, 31.000],
    ["M9", 578.580, 69.000],
    ["M9", 578.580, 75.000],
    ["M9", 578.580, 81.000],
    ["M9", 568.580, 69.000],
    ["M9", 568.580, 75.000],
    ["M9", 568.580, 81.000],
    ["M9", 578.580, 119.000],
    ["M9", 578.580, 125.000],
    ["M9", 578.580, 131.000],
    ["M9", 568.580, 119.000],
    ["M9", 568.580, 125.000],
    ["M9", 568.580, 131.000],
    ["M9", 578.580, 169.000],
    ["M9", 578.580, 175.000],
    ["M9", 578.580, 181.000],
    ["M9", 568.580, 169.000],
    ["M9", 568.580, 175.000],
    ["M9", 568.580, 181.000],
    ["M9", 578.580, 219.000],
    ["M9", 578.580, 225.000],
    ["M9", 578.580, 231.000],
    ["M9", 568.580, 219.000],
    ["M9", 568.580, 225.000],
    ["M9", 568.580, 231.000],
    ["M9", 578.580, 269.000],
    ["M9", 578.580, 275.000],
    ["M9", 578.580, 281.000],
    ["M9", 568.580, 269.000],
    ["M9", 568.580, 275.000],
    ["M9", 568.580, 281.000],
]
sources.VSS = [
    ["M9", 53.580, 44.000],
    ["M9", 53.580, 50.000],
    ["M9", 53.580, 56.000],
    ["M9", 43.580, 44.000],
    ["M9", 43.580, 50.000],
    ["M9", 43.580, 56.000],
    ["M9", 53.580, 94.000],
    ["M9", 53.580, 100.000],
    ["M9", 53.580, 106.000],
    ["M9", 43.580, 94.000],
    ["M9", 43.580, 100.000],
    ["M9", 43.580, 106.000],
    ["M9", 53.580, 144.000],
    ["M9", 53.580, 150.000],
    ["M9", 53.580, 156.000],
    ["M9", 43.580, 144.000],
    ["M9", 43.580, 150.000],
    ["M9", 43.580, 156.000],
    ["M9", 53.580, 194.000],
    ["M9", 53.580, 200.000],
    ["M9", 53.580, 206.000],
    ["M9", 43.580, 194.000],
    ["M9", 43.580, 200.000],
    ["M9", 43.580, 206.000],
    ["M9", 53.580, 244.000],
    ["M9", 53.580, 250.000],
    ["M9", 53.580, 256.000],
    ["M9", 43.580, 244.000],
    ["M9", 43.580, 250.000],
    ["M9", 43.580, 256.000],
    ["M9", 53.580, 294.000],
    ["M9", 53.580, 300.000],
    ["M9", 53.580, 306.000],
    ["M9", 43.580, 294.000],
    ["M9", 43.580, 300.000],
    ["M9", 43.580, 306.000],
    ["M9", 103.580, 44.000],
    ["M9", 103.580, 50.000],
    ["M9", 103.580, 56.000],
    ["M9", 93.580, 44.000],
    ["M9", 93.580, 50.000],
    ["M9", 93.580, 56.000],
    ["M9", 103.580, 94.000],
    ["M9", 103.580, 100.000],
    ["M9", 103.580, 106.000],
    ["M9", 93.580, 94.000],
    ["M9", 93.580, 100.000],
    ["M9", 93.580, 106.000],
    ["M9", 103.580, 144.000],
    ["M9", 103.580, 150.000],
    ["M9", 103.580, 156.000],
    ["M9", 93.580, 144.000],
    ["M9", 93.580, 150.000],
    ["M9", 93.580, 156.000],
    ["M9", 103.580, 194.000],
    ["M9", 103.580, 200.000],
    ["M9", 103.580, 206.000],
    ["M9", 93.580, 194.000],
    ["M9", 93.580, 200.000],
    ["M9", 93.580, 206.000],
    ["M9", 103.580, 244.000],
    ["M9", 103.580, 250.000],
    ["M9", 103.580, 256.000],
    ["M9", 93.580, 244.000],
    ["M9", 93.580, 250.000],
    ["M9", 93.580, 256.000],
    ["M9", 103.580, 294.000],
    ["M9", 103.580, 300.000],
    ["M9", 103.580, 306.000],
    ["M9", 93.580, 294.000],
    ["M9", 93.580, 300.000],
    ["M9", 93.580, 306.000],
    ["M9", 153.580, 44.000],
    ["M9", 153.580, 50.000],
    ["M9", 153.580, 56.000],
    ["M9", 143.580, 44.000],
    ["M9", 143.580, 50.000],
    ["M9", 143.580, 56.000],
    ["M9", 153.580, 94.000],
    ["M9", 153.580, 100.000],
    ["M9", 153.580, 106.000],
    ["M9", 143.580, 94.000],
    ["M9", 143.580, 100.000],
    ["M9", 143.580, 106.000],
    ["M9", 153.580, 144.000],
    ["M9", 153.580, 150.000],
    ["M9", 153.580, 156.000],
    ["M9", 143.580, 144.000],
    ["M9", 143.580, 150.000],
    ["M9", 143.580, 156.000],
    ["M9", 153.580, 194.000],
    ["M9", 153.580, 200.000],
    ["M9", 153.580, 206.000],
    ["M9", 143.580, 194.000],
    ["M9", 143.580, 200.000],
    ["M9", 143.580, 206.000],
    ["M9", 153.580, 244.000],
    ["M9", 153.580, 250.000],
    ["M9", 153.580, 256.000],
    ["M9", 143.580, 244.000],
    ["M9", 143.580, 250.000],
    ["M9", 143.580, 256.000],
    ["M9", 153.580, 294.000],
    ["M9", 153.580, 300.000],
    ["M9", 153.580, 306.000],
    ["M9", 143.580, 294.000],
    ["M9", 143.580, 300.000],
    ["M9", 143.580, 306.000],
    ["M9", 203.580, 44.000],
    ["M9", 203.580, 50.000],
    ["M9", 203.580, 56.000],
    ["M9", 193.580, 44.000],
    ["M9", 193.580, 50.000],
    ["M9", 193.580, 56.000],
    ["M9", 203.580, 94.000],
    ["M9", 203.580, 100.000],
    ["M9", 203.580, 106.000],
    ["M9", 193.580, 94.000],
    ["M9", 193.580, 100.000],
    ["M9", 193.580, 106.000],
    ["M9", 203.580, 144.000],
    ["M9", 203.580, 150.000],
    ["M9", 203.580, 156.000],
    ["M9", 193.580, 144.000],
    ["M9", 193.580, 150.000],
    ["M9", 193.580, 156.000],
    ["M9", 203.580, 194.000],
    ["M9", 203.580, 200.000],
    ["M9", 203.580, 206.000],
    ["M9", 193.580, 194.000],
    ["M9", 193.580, 200.000],
    ["M9", 193.580, 206.000],
    ["M9", 203.580, 244.000],
    ["M9", 203.580, 250.000],
    ["M9", 203.580, 256.000],
    ["M9", 193.580, 244.000],
    ["M9", 193.580, 250.000],
    ["M9", 193.580, 256.000],
    ["M9", 203.580, 294.000],
    ["M9", 203.580, 300.000],
    ["M9", 203.580, 306.000],
    ["M9", 193.580, 294.000],
    ["M9", 193.580, 300.000],
    ["M9", 193.580, 306.000],
    ["M9", 253.580, 44.000],
    ["M9", 253.580, 50.000],
    ["M9", 253.580, 56.000],
    ["M9", 243.580, 44.000],
    ["M9", 243.580, 50.000],
    ["M9", 243.580, 56.000],
    ["M9", 253.580, 94.000],
    ["M9", 253.580, 100.000],
    ["M9", 253.580, 106.000],
    ["M9", 243.580, 94.000],
    ["M9", 243.580, 100.000],
    ["M9", 243.580, 106.000],
    ["M9", 253.580, 144.000],
    ["M9", 253.580, 150.000],
    ["M9", 253.580, 156.000],
    ["M9", 243.580, 144.000],
    ["M9", 243.580, 150.000],
    ["M9", 243.580, 156.000],
    ["M9", 253.580, 194.000],
    ["M9", 253.580, 200.000],
    ["M9", 253.580, 206.000],
    ["M9", 243.580, 194.000],
    ["M9", 243.580, 200.000],
    ["M9", 243.580, 206.000],
    ["M9", 253.580, 244.000],
    ["M9", 253.580, 250.000],
    ["M9", 253.580, 256.000],
    ["M9", 243.580, 244.000],
    ["M9", 243.580, 250.000],
    ["M9", 243.580, 256.000],
    ["M9", 253.580, 294.000],
    ["M9", 253.580, 300.000],
    ["M9", 253.580, 306.000],
    ["M9", 243.580, 294.000],
    ["M9", 243.580, 300.000],
    ["M9", 243.580, 306.000],
    ["M9", 303.580, 44.000],
    ["M9", 303.580, 50.000],
    ["M9", 303.580, 56.000],
    ["M9", 293.580, 44.000],
    ["M9", 293.580, 50.000],
    ["M9", 293.580, 56.000],
    ["M9", 303.580, 94.000],
    ["M9", 303.580, 100.000],
    ["M9", 303.580, 106.000],
    ["M9", 293.580, 94.000],
    ["M9", 293.580, 100.000],
    ["M9", 293.580, 106.000],
    ["M9", 303.580, 144.000],
    ["M9", 303.580, 150.000],
    ["M9", 303.580, 156.000],
    ["M9", 293.580, 144.000],
    ["M9", 293.580, 150.000],
    ["M9", 293.580, 156.000],
    ["M9", 303.580, 194.000],
    ["M9", 303.580, 200.000],
    ["M9", 303.580, 206.000],
    ["M9", 293.580, 194.000],
    ["M9", 293.580, 200.000],
    ["M9", 293.580, 206.000],
    ["M9", 303.580, 244.000],
    ["M9", 303.580, 250.000],
    ["M9", 303.580, 256.000],
    ["M9", 293.580, 244.000],
    ["M9", 293.580, 250.000],
    ["M9", 293.580, 256.000],
    ["M9", 303.580, 294.000],
    ["M9", 303.580, 300.000],
    ["M9", 303.580, 306.000],
    ["M9", 293.580, 294.000],
    ["M9", 293.580, 300.000],
    ["M9", 293.580, 306.000],
    ["M9", 353.580, 44.000],
    ["M9", 353.580, 50.000],
    ["M9", 353.580, 56.000],
    ["M9", 343.580, 44.000],
    ["M9", 343.580, 50.000],
    ["M9", 343.580, 56.000],
    ["M9", 353.580, 94.000],
    ["M9", 353.580, 100.000],
    ["M9", 353.580, 106.000],
    ["M9", 343.580, 94.000],
    ["M9", 343.580, 100.000],
    ["M9", 343.580, 106.000],
    ["M9", 353.580, 144.000],
    ["M9", 353.580, 150.000],
    ["M9", 353.580, 156.000],
    ["M9", 343.580, 144.000],
    ["M9", 343.580, 150.000],
    ["M9", 343.580, 156.000],
    ["M9", 353.580, 194.000],
    ["M9", 353.580, 200.000],
    ["M9", 353.580, 206.000],
    ["M9", 343.580, 194.000],
    ["M9", 343.580, 200.000],
    ["M9", 343.580, 206.000],
    ["M9", 353.580, 244.000],
    ["M9", 353.580, 250.000],
    ["M9", 353.580, 256.000],
    ["M9", 343.580, 244.000],
    ["M9", 343.580, 250.000],
    ["M9", 343.580, 256.000],
    ["M9", 353.580, 294.000],
    ["M9", 353.580, 300.000],
    ["M9", 353.580, 306.000],
    ["M9", 343.580, 294.000],
    ["M9", 343.580, 300.000],
    ["M9", 343.580, 306.000],
    ["M9", 403.580, 44.000],
    ["M9", 403.580, 50.000],
    ["M9", 403.580, 56.000],
    ["M9", 393.580, 44.000],
    ["M9", 393.580, 50.000],
    ["M9", 393.580, 56.000],
    ["M9", 403.580, 94.000],
    ["M9", 403.580, 100.000],
    ["M9", 403.580, 106.000],
    ["M9", 393.580, 94.000],
    ["M9", 393.580, 100.000],
    ["M9", 393.580, 106.000],
    ["M9", 403.580, 144.000],
    ["M9", 403.580, 150.000],
    ["M9", 403.580, 156.000],
    ["M9", 393.580, 144.000],
    ["M9", 393.580, 150.000],
    ["M9", 393.580, 156.000],
    ["M9", 403.580, 194.000],
    ["M9", 403.580, 200.000],
    ["M9", 403.580, 206.000],
    ["M9", 393.580, 194.000],
    ["M9", 393.580, 200.000],
    ["M9", 393.580, 206.000],
    ["M9", 403.580, 244.000],
    ["M9", 403.580, 250.000],
    ["M9", 403.580, 256.000],
    ["M9", 393.580, 244.000],
    ["M9", 393.580, 250.000],
    ["M9", 393.580, 256.000],
    ["M9", 403.580, 294.000],
    ["M9", 403.580, 300.000],
    ["M9", 403.580, 306.000],
    ["M9", 393.580, 294.000],
    ["M9", 393.580, 300.000],
    ["M9", 393.580, 306.000],
    ["M9", 453.580, 44.000],
    ["M9", 453.580, 50.000],
    ["M9", 453.580, 56.000],
    ["M9", 443.580, 44.000],
    ["M9", 443.580, 50.000],
    ["M9", 443.580, 56.000],
    ["M9", 453.580, 94.000],
    ["M9", 453.580, 100.000],
    ["M9", 453.580, 106.000],
    ["M9", 443.580, 94.000],
    ["M9", 443.580, 100.000],
    ["M9", 443.580, 106.000],
    ["M9", 453.580, 144.000],
    ["M9", 453.580, 150.000],
    ["M9", 453.580, 156.000],
    ["M9", 443.580, 144.000],
    ["M9", 443.580, 150.000],
    ["M9", 443.580, 156.000],
    ["M9", 453.580, 194.000],
    ["M9", 453.580, 200.000],
    ["M9", 453.580, 206.000],
    ["M9", 443.580, 194.000],
    ["M9", 443.580, 200.000],
    ["M9", 443.580, 206.000],
    ["M9", 453.580, 244.000],
    ["M9", 453.580, 250.000],
    ["M9", 453.580, 256.000],
    ["M9", 443.580, 244.000],
    ["M9", 443.580, 250.000],
    ["M9", 443.580, 256.000],
    ["M9", 453.580, 294.000],
    ["M9", 453.580, 300.000],
    ["M9", 453.580, 306.000],
    ["M9", 443.580, 294.000],
    ["M9", 443.580, 300.000],
    ["M9", 443.580, 306.000],
    ["M9", 503.580, 44.000],
    ["M9", 503.580, 50.000],
    ["M9", 503.580, 56.000],
    ["M9", 493.580, 44.000],
    ["M9", 493.580, 50.000],
    ["M9", 493.580, 56.000],
    ["M9", 503.580, 94.000],
    ["M9", 503.580, 100.000],
    ["M9", 503.580, 106.000],
    ["M9", 493.580, 94.000],
    ["M9", 493.580, 100.000],
    ["M9", 493.580, 106.000],
    ["M9", 503.580, 144.000],
    ["M9", 503.580, 150.000],
    ["M9", 503.580, 156.000],
    ["M9", 493.580, 144.000],
    ["M9", 493.580, 150.000],
    ["M9", 493.580, 156.000],
    ["M9", 503.580, 194.000],
    ["M9", 503.580, 200.000],
    ["M9", 503.580, 206.000],
    ["M9", 493.580, 194.000],
    ["M9", 493.580, 200.000],
    ["M9", 493.580, 206.000],
    ["M9", 503.580, 244.000],
    ["M9", 503.580, 250.000],
    ["M9", 503.580, 256.000],
    ["M9", 493.580, 244.000],
    ["M9", 493.580, 250.000],
    ["M9", 493.580, 256.000],
    ["M9", 503.580, 294.000],
    ["M9", 503.580, 300.000],
    ["M9", 503.580, 306.000],
    ["M9", 493.580, 294.000],
    ["M9", 493.580, 300.000],
    ["M9", 493.580, 306.000],
    ["M9", 553.580, 44.000],
    ["M9", 553.580, 50.000],
    ["M9", 553.580, 56.000],
    ["M9", 543.580, 44.000],
    ["M9", 543.580, 50.000],
    ["M9", 543.580, 56.000],
    ["M9", 553.580, 94.000],
    ["M9", 553.580, 100.000],
    ["M9", 553.580, 106.000],
    ["M9", 543.580, 94.000],
    ["M9", 543.580, 100.000],
    ["M9", 543.580, 106.000],
    ["M9", 553.580, 144.000],
    ["M9", 553.580, 150.000],
    ["M9", 553.580, 156.000],
    ["M9", 543.580, 144.000],
    ["M9", 543.580, 150.000],
    ["M9", 543.580, 156.000],
    ["M9", 553.580, 194.000],
    ["M9", 553.580, 200.000],
    ["M9", 553.580, 206.000],
    ["M9", 543.580, 194.000],
    ["M9", 543.580, 200.000],
    ["M9", 543.580, 206.000],
    ["M9", 553.580, 244.000],
    ["M9", 553.580, 250.000],
    ["M9", 553.580, 256.000],
    ["M9", 543.580, 244.000],
    ["M9", 543.580, 250.000],
    ["M9", 543.580, 256.000],
    ["M9", 553.580, 294.000],
    ["M9", 553.580, 300.000],
    ["M9", 553.580, 306.000],
    ["M9", 543.580, 294.000],
    ["M9", 543.580, 300.000],
    ["M9", 543.580, 306.000],
    ["M9", 603.580, 44.000],
    ["M9", 603.580, 50.000],
    ["M9", 603.580, 56.000],
    ["M9", 593.580, 44.000],
    ["M9", 593.580, 50.000],
    ["M9", 593.580, 56.000],
    ["M9", 603.580, 94.000],
    ["M9", 603.580, 100.000],
    ["M9", 603.580, 106.000],
    ["M9", 593.580, 94.000],
    ["M9", 593.580, 100.000],
    ["M9", 593.580, 106.000],
    ["M9", 603.580, 144.000],
    ["M9", 603.580, 150.000],
    ["M9", 603.580, 156.000],
    ["M9", 593.580, 144.000],
    ["M9", 593.580, 150.000],
    ["M9", 593.580, 156.000],
    ["M9", 603.580, 194.000],
    ["M9", 603.580, 200.000],
    ["M9", 603.580, 206.000],
    ["M9", 593.580, 194.000],
    ["M9", 593.580, 200.000],
    ["M9", 593.580, 206.000],
    ["M9", 603.580, 244.000],
    ["M9", 603.580, 250.000],
    ["M9", 603.580, 256.000],
    ["M9", 593.580, 244.000],
    ["M9", 593.580, 250.000],
    ["M9", 593.580, 256.000],
    ["M9", 603.580, 294.000],
    ["M9", 603.580, 300.000],
    ["M9", 603.580, 306.000],
    ["M9", 593.580, 294.000],
    ["M9", 593.580, 300.000],
    ["M9", 593.580, 306.000],
]

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/hati_svt_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hati_svt_shift.sdc"]

# ---------------------------------------------------------------- clocks

# In shift mode the forwarded AXI clock carries the scan clock.
[[timing.clock]]
name = "axi_clk_out"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- scan ports in func

# Scan pins are held by the tester in functional mode, and their paths end
# at scan inputs that scan_en keeps out of every capture, so the budget is a
# tenth of the core period, as the functional constraints set it.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# ---------------------------------------------------------------- macros

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The top is laid out with its copy of the abstract, without the
# obstruction rows over the edge pins.
[[macro]]
name = "svt_part"
lef  = "build/hati_svt/svt_part.lef"
gds  = "build/svt_part/svt_part.gds"
lib  = { slow = "build/svt_part/views/svt_part_slow.lib", typical = "build/svt_part/views/svt_part_typical.lib", fast = "build/svt_part/views/svt_part_fast.lib" }

# ---------------------------------------------------------------- structure

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers sit at word addresses, so the byte address bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register holds these bits; the widest, the calibration words, use 11:0 and 27:16"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "axi_rst_n"]
stages = 5
modes  = ["func"]
reason = "both reset pins are asynchronous and are sampled as data by five-stage synchronizers on clk"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- own checks

# Each of the project's own checks must fail on a damaged input.
[[fault]]
name    = "fourstate_unreset"
build   = "python3 tests/faults/fourstate_unreset.py"
command = "make check-fourstate"
says    = "unknown control output"

[[fault]]
name    = "cells_channel_widened_top"
build   = "python3 tests/faults/damage_cells.py channel_widened build/hati_svt/13_eco_shift.def"
command = "make check-cells-top"
says    = "channel between"
needs   = ["build/hati_svt/13_eco_shift.def", "build/svt_part/views/svt_part.lef"]

[[fault]]
name    = "cells_hold_flood_top"
build   = "python3 tests/faults/damage_cells.py hold_flood build/hati_svt/13_eco_shift.def"
command = "make check-cells-top"
says    = "hold buffers take"
needs   = ["build/hati_svt/13_eco_shift.def", "build/svt_part/views/svt_part.lef"]

[[fault]]
name    = "gates_stuck_open"
build   = "python3 tests/faults/gates_stuck_open.py"
command = "make check-monitors"
says    = "cycles after traffic stopped"

# A register that keeps its value through a core reset: the egress's
# vector_sent pulse, held over the reset, reaches the VECTORS counter after
# it. The testbench's reset_core run takes a vector at the last edge before
# the reset reaches the egress and reads VECTORS after the reset.
[[fault]]
name  = "egress_vector_sent_unreset"
patch = "tests/faults/egress_vector_sent_unreset.patch"
fails = "bench:run/test=reset_core"
