# Recovery check on a margin above the layout's

# Raise the setup margin past the worst setup slack at the slow corner
set layout_worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set recover_setup_margin [expr {ceil($layout_worst) + 1}]
puts [format "recover-bad: setup margin raised to %.0f ps, above the layout's worst setup slack of %.1f ps at\
  the slow corner" $recover_setup_margin $layout_worst]
