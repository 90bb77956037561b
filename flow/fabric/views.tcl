# Station views and constraints for the rsf_fabric stages

# The views named by the make flow (FABRIC_STATION_DIR), else the placed abstract
set station_views build/rsf_station/abstract
if {[info exists ::env(FABRIC_STATION_DIR)]} {
    set station_views $::env(FABRIC_STATION_DIR)
}

proc read_station_liberty {{corners {ss ff}}} {
    global station_views
    foreach corner $corners {
        read_liberty -corner $corner $station_views/rsf_station_$corner.lib
    }
}

# A pattern that matches nothing inside a list is only a warning in OpenSTA, so the
# SDC is read with its messages kept, and any warning stops the run.
proc read_strict_sdc {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "$file: $message"
    }
    set warnings [regexp -all -line -inline {^\[WARNING [^\]]+\].*$} $log]
    if {[llength $warnings]} {
        error "$file: [llength $warnings] warnings while reading"
    }
    puts "sdc: $file read clean"
}
