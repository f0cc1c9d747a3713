# Mooring-QP revision B, last stage: drivers of revision A near their capacitance limit

# A driver of revision A whose capacitance slack at the slow corner is under this share of its limit is
# sized up in place. The flow's extraction read place12630 at 0.5975 pF where sign-off read 602.7 fF
# against 600 fF (run 26), so the share leaves room for that difference; the next driver read 8.6% under
# its limit there.
set eco_drive_margin 0.05
