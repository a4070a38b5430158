# The slice's FF view read in a session at SS, as a top read with its views
# swapped would: the slice's arcs are some 40% fast, so the view check must
# fail on the port groups the slice launches
set view_lib [regsub {_SS\.lib$} $view_lib _FF.lib]
if {![string match *_FF.lib $view_lib]} {
  error "view_check_view_from_ff: not an SS view: $view_lib"
}
