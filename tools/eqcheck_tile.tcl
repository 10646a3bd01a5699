lassign $argv netlist work stages
set sources [lrange $argv 3 end]
set libs [lmap lib $env(EQUIVALENCE_LIBS) { file normalize $lib }]
set tools [file dirname [file normalize [info script]]]

# working folder
# the checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the resolved folder with its inputs one level below.
set work [file normalize $work]
file delete -force $work
file mkdir $work/in

# scan
# a netlist with scan flops is compared in functional mode: scan_en is held
# low and the scan outputs, which the RTL ties low, are left out of both designs.
set handle [open $netlist]
set text [read $handle]
close $handle
set scanned [regexp {SDFH[LH]?x} $text]

# reference
set removed {}
if {$scanned} { set removed [list --remove-port e_scan_out] }
exec $env(GATESYN) ref --top cst_tile --threads $env(EQUIVALENCE_THREADS) \
    {*}[concat {*}[lmap lib $libs { list --lib $lib }]] {*}$removed \
    -o $work/in/ref.v --findings $work/in/ref.findings {*}$sources 2>@stderr

# netlist copy
if {$scanned} {
    regexp -indices {module\s+cst_tile\s*\(([^;]*)\)\s*;} $text -> range
    set ports [lmap port [split [string range $text {*}$range] ,] { string trim $port }]
    set ports [lsearch -all -inline -not -exact $ports e_scan_out]
    set text [string replace $text {*}$range [join $ports {, }]]
    regsub {output\s+(\[3:0\]\s*)?e_scan_out\s*;} $text {wire \1e_scan_out;} text
}
set handle [open $work/in/net.v w]
puts -nonewline $handle $text
close $handle

# job
set handle [open $tools/eqcheck_tile.yaml]
set job [read $handle]
close $handle
append job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]\n"
append job "threads: $env(EQUIVALENCE_THREADS)\n"
# the stages of synthesis guide the search, also for a later netlist of the same RTL
if {[file isdirectory $stages]} {
    file copy $stages $work/in/stages
    append job "hints: \['in/stages'\]\n"
}
if {$scanned} { append job "constants: {scan_en: 0}\n" }

# unknown values
# the RTL defines every value, so an x in the reference is a fault of a change:
# taking it as don't care would let the netlist take any value there.
set handle [open $work/in/ref.findings]
set findings [read $handle]
close $handle
set unknown [regexp -all -line -inline {^(?:x|undriven|full_case|parallel_case) .*$} $findings]
if {[llength $unknown] > 0} {
    puts "equivalence: FAIL, the reference holds unknown values: [join $unknown {; }]"
    exit 1
}
append job "golden_x: free\n"
set handle [open $work/job.yaml w]
puts -nonewline $handle $job
close $handle

# proof
# only exit 0 is a pass: 2 means no answer, which can hide a real difference.
cd $work
set start [clock seconds]
set status [catch { exec $env(EQCHECK) --config job.yaml >@stdout 2>@stderr } result options]
set code 0
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    if {$code eq ""} { set code 5 }
}
puts "equivalence: exit $code after [expr {[clock seconds] - $start}] s"
exit $code
