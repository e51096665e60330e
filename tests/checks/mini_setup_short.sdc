# Small test design at a period that leaves setup positive but under its bar

set mini_period 730
source [file join [file dirname [info script]] mini.sdc]
