# the chosen straps, {net y_low y_high} in um, each 1.6 um wide
# Two VDD straps fill the gaps on both sides of the VSS strap at 68.16, and
# the VSS strap lies 1.36 um below the VDD strap at 78.96.
set payload_plan {
    {VDD 64.00 65.60}
    {VDD 70.96 72.56}
    {VSS 76.00 77.60}
}
