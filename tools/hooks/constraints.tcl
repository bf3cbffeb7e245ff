# Timing aims of the layout tool, after each stage reads the constraints

# Have timing, repair and reports foretell sign-off's extracted timing, so that
# placement repairs what sign-off will see
set_signoff_aim
