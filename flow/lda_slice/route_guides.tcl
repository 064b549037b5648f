# the global route stage stops on the few overflowed edges at the corridor's mouth and keeps no routes, so they are
# routed again here with the overflow allowed, and detailed routing clears it or reports what is left
if {![grt::have_routes]} {
  global_route -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_detail_route.rpt
}
