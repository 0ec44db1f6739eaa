..
   ============================================================================
   README.rst - table of runs
   ============================================================================

====
Runs
====

The table lists every run that decided something, with its record. Slack is
at the slow corner in the functional mode, hold at the fast corner. A dash
means that the run did not reach that stage.

=====  ========  ===========  ========  ========  ========  ========  =====  ==========  =====================
Run    Level     Stage        WNS (ps)  TNS (ns)  Hold      Overflow  DRC    Area (um2)  Record
=====  ========  ===========  ========  ========  ========  ========  =====  ==========  =====================
01     tm_tile   synthesis    +1        0         -         -         -      8,899       01-synthesis-lanes
01     tm_core   synthesis    -         -         -         -         -      34,718      01-synthesis-lanes
02     tm_tile   placement    +12.8     0         -         -         -      10,109      02-placement
02     tm_core   placement    -191.1    -24.7     -         -         -      156,064     02-placement
02     tm_core   placement    +1.5      0         -         -         -      156,064     02-placement
03     tm_tile   route        +5.5      0         +7.7      0         0      10,895      03-tm_tile-route
04     tm_core   clock tree   -118.7    -16.1     +1.6      -         -      156,915     04-tm_core-cts
05     tm_core   global rt    -107.8    -22.6     +1.6      0         -      -           05-tm_core-route
05     tm_core   route try    -109.5    -17.1     -12.0     0         0      -           05-tm_core-route
06     tm_tile   sign-off     -1.6      0         >= 0      -         -      -           06-tm_tile-signoff
07     tm_tile   route        +9.3      0         +8.3      0         0      10,724      07-port-registers
07     tm_core   placement    +22.2     0         -         -         -      155,462     07-port-registers
08     tm_core   clock tree   -49.8     -2.53     +3.1      -         -      -           08-top-clock
08     tm_core   global rt    -52.3     -9.91     -         overflow  -      -           08-top-clock
08     tm_core   placement    -19.2     -0.28     -         -         -      155,387     08-top-clock
08     tm_core   tile trunk   -94.0     -7.04     +1.8      -         -      -           08-top-clock
08     tm_core   clock tree   -67.4     -3.59     +2.2      -         -      -           08-top-clock
09     tm_core   route        -78.5     -10.43    -0.3      0         0      158,820     09-first-full-pass
10     tm_tile   route, ECO   +2.3      0         +2.7      0         0      10,655      10-second-full-pass
10     tm_tile   sign-off     +3.3      0         +3.9      -         0      10,596      10-second-full-pass
10     tm_core   route a      -39.4     -0.92     -1.2      0         0      169,512     10-second-full-pass
10     tm_core   route b      -49.3     -2.00     -4.4      0         0      169,354     10-second-full-pass
10     tm_core   route c      -61.9     -5.88     -0.2      0         0      169,669     10-second-full-pass
10     tm_core   sign-off     -76.0     -3.03     -6.0      -         -      -           10-second-full-pass
11     tm_tile   sign-off     +3.3      0         +3.9      -         0      10,596      11-port-paths-signoff
11     tm_core   route a      -21.1     -         +2.6      0         0      -           11-port-paths-signoff
11     tm_core   route b      -9.2      -0.062    +1.2      0         0      169,851     11-port-paths-signoff
11     tm_core   route c      -7.5      -0.014    +1.7      0         0      170,460     11-port-paths-signoff
11     tm_core   route d      -7.4      -0.014    +1.7      0         0      170,446     11-port-paths-signoff
11     tm_core   sign-off     -30.2     -0.164    +0.16     -         1,354  -           11-port-paths-signoff
11     tm_core   trial A      -110.7    -6.68     -4.6      -         -      -           11-port-paths-signoff
11     tm_core   trial B      -0.1      -0.0001   +3.6      0         0      170,527     11-port-paths-signoff
12     tm_tile   route, ECO   +3.3      0         +6.5      0         0      10,552      12-closure
12     tm_tile   sign-off     +11.2     0         +7.2      -         0      10,493      12-closure
12     tm_core   route, ECOs  +1.5      0         +6.0      0         0      170,687     12-closure
12     tm_core   slack only   +2.5      0         +4.8      -         -      -           12-closure
12     tm_core   sign-off     +2.5      0         +4.8      -         1,376  -           12-closure
13     tm_core   placement    +20.1     0         -         -         -      167,722     13-quiesce-extraction
13     tm_core   clock tree   -1.7      -         +8.0      -         -      -           13-quiesce-extraction
13     tm_core   global rt    -9.2      -0.128    +8.0      0         -      170,099     13-quiesce-extraction
13     tm_core   route, ECOs  +1.0      0         +8.1      0         0      170,095     13-quiesce-extraction
13     tm_core   sign-off 1   +5.7      0         +8.1      -         1,400  -           13-quiesce-extraction
13     tm_tile   sign-off     +11.2     0         +7.2      -         0      10,493      13-quiesce-extraction
13     tm_core   sign-off 2   +5.7      0         +8.1      -         1,400  -           13-quiesce-extraction
14     tm_core   route a      0.0       0         +3.9      0         0      170,350     14-scan-ports-rebuild
14     tm_tile   sign-off     +11.2     0         +7.2      -         0      10,493      14-scan-ports-rebuild
14     tm_core   route b      0.0       0         +7.7      0         0      170,250     14-scan-ports-rebuild
14     tm_core   sign-off b   +3.1      0         +5.6      -         1,374  -           14-scan-ports-rebuild
14     tm_core   route c      +1.1      0         +6.3      0         0      170,182     14-scan-ports-rebuild
14     tm_core   sign-off c   +6.3      0         +6.0      -         1,350  -           14-scan-ports-rebuild
15     tm_core   route, ECOs  +6.8      0         +4.8      0         0      170,182     15-bist-mode-swaps
15     tm_core   sign-off     +6.6      0         +6.0      -         1,350  -           15-bist-mode-swaps
16     tm_tile   route, ECO   +3.3      0         +6.5      0         0      10,628      16-scan-enable-timing
16     tm_tile   sign-off     +9.5      0         +5.9      -         0      10,569      16-scan-enable-timing
16     tm_core   route, ECOs  +3.8      0         +2.5      0         0      169,777     16-scan-enable-timing
16     tm_core   sign-off     +1.9      0         +2.4      -         1,344  -           16-scan-enable-timing
=====  ========  ===========  ========  ========  ========  ========  =====  ==========  =====================

Area is the synthesized cell area, or the placed design area with the SRAMs and
tiles at the top. The DRC column counts the router's violations, or for a
sign-off row the rule deck's markers in the windows it checked (run 11's top:
all M4.S.2, at the SRAM pins). Trials A and B of run 11 are routed after the
top's sign-off and were not kept; trial B is after its ECO stage. Run 13's first sign-off of the top failed only
its levels check (the tile's own run predated the top's RTL change); the
tile's run was repeated, and then the top's.
