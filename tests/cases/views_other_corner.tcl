# The fast corner's view checked against the slow corner's timing
# corner: slow
# expect: FAIL in_data[0]: setup

set view_library [regsub {_slow\.lib$} $view_library _fast.lib]
