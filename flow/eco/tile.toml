[eco]
# Cells and nets that the release 1.2 patch adds, repair's included, carry
# this prefix. New registers keep their names from synthesis.
prefix = "eco12_"
# Hold kept on the touched nets. The route stage keeps more, for the gap
# between its own parasitics and the sign-off's, and this stage reads the
# sign-off's own, so it keeps the recovery stage's floor.
hold_margin_ps = 5.0
# Setup kept at SS through every new cell moved to RVT, as in the recovery
setup_margin_ps = 20.0
