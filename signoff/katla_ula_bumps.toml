# Made by scripts/bump_sources.py from the routed top's DEF; do not edit.
[power.sources]
VDD = [["M9", 25.680, 18.000], ["M9", 25.680, 25.000], ["M9", 25.680, 32.000], ["M9", 75.680, 18.000], ["M9", 75.680, 25.000], ["M9", 75.680, 32.000], ["M9", 125.680, 18.000], ["M9", 125.680, 25.000], ["M9", 125.680, 32.000], ["M9", 175.680, 18.000], ["M9", 175.680, 25.000], ["M9", 175.680, 32.000], ["M9", 225.680, 18.000], ["M9", 225.680, 25.000], ["M9", 225.680, 32.000], ["M9", 275.680, 18.000], ["M9", 275.680, 25.000], ["M9", 275.680, 32.000], ["M9", 325.680, 18.000], ["M9", 325.680, 25.000], ["M9", 325.680, 32.000], ["M9", 375.680, 18.000], ["M9", 375.680, 25.000], ["M9", 375.680, 32.000], ["M9", 425.680, 18.000], ["M9", 425.680, 25.000], ["M9", 425.680, 32.000], ["M9", 475.680, 18.000], ["M9", 475.680, 25.000], ["M9", 475.680, 32.000], ["M9", 525.680, 18.000], ["M9", 525.680, 25.000], ["M9", 525.680, 32.000], ["M9", 575.680, 18.000], ["M9", 575.680, 25.000], ["M9", 575.680, 32.000], ["M9", 625.680, 18.000], ["M9", 625.680, 25.000], ["M9", 625.680, 32.000], ["M9", 675.680, 18.000], ["M9", 675.680, 25.000], ["M9", 675.680, 32.000], ["M9", 725.680, 18.000], ["M9", 725.680, 25.000], ["M9", 725.680, 32.000], ["M9", 775.680, 18.000], ["M9", 775.680, 25.000], ["M9", 775.680, 32.000], ["M9", 25.680, 68.000], ["M9", 25.680, 75.000], ["M9", 25.680, 82.000], ["M9", 75.680, 68.000], ["M9", 75.680, 75.000], ["M9", 75.680, 82.000], ["M9", 125.680, 68.000], ["M9", 125.680, 75.000], ["M9", 125.680, 82.000], ["M9", 175.680, 68.000], ["M9", 175.680, 75.000], ["M9", 175.680, 82.000], ["M9", 225.680, 68.000], ["M9", 225.680, 75.000], ["M9", 225.680, 82.000], ["M9", 275.680, 68.000], ["M9", 275.680, 75.000], ["M9", 275.680, 82.000], ["M9", 325.680, 68.000], ["M9", 325.680, 75.000], ["M9", 325.680, 82.000], ["M9", 375.680, 68.000], ["M9", 375.680, 75.000], ["M9", 375.680, 82.000], ["M9", 425.680, 68.000], ["M9", 425.680, 75.000], ["M9", 425.680, 82.000], ["M9", 475.680, 68.000], ["M9", 475.680, 75.000], ["M9", 475.680, 82.000], ["M9", 525.680, 68.000], ["M9", 525.680, 75.000], ["M9", 525.680, 82.000], ["M9", 575.680, 68.000], ["M9", 575.680, 75.000], ["M9", 575.680, 82.000], ["M9", 625.680, 68.000], ["M9", 625.680, 75.000], ["M9", 625.680, 82.000], ["M9", 675.680, 68.000], ["M9", 675.680, 75.000], ["M9", 675.680, 82.000], ["M9", 725.680, 68.000], ["M9", 725.680, 75.000], ["M9", 725.680, 82.000], ["M9", 775.680, 68.000], ["M9", 775.680, 75.000], ["M9", 775.680, 82.000], ["M9", 25.680, 118.000], ["M9", 25.680, 125.000], ["M9", 25.680, 132.000], ["M9", 75.680, 118.000], ["M9", 75.680, 125.000], ["M9", 75.680, 132.000], ["M9", 125.680, 118.000], ["M9", 125.680, 125.000], ["M9", 125.680, 132.000], ["M9", 175.680, 118.000], ["M9", 175.680, 125.000], ["M9", 175.680, 132.000], ["M9", 225.680, 118.000], ["M9", 225.680, 125.000], ["M9", 225.680, 132.000], ["M9", 275.680, 118.000], ["M9", 275.680, 125.000], ["M9", 275.680, 132.000], ["M9", 325.680, 118.000], ["M9", 325.680, 125.000], ["M9", 325.680, 132.000], ["M9", 375.680, 118.000], ["M9", 375.680, 125.000], ["M9", 375.680, 132.000], ["M9", 425.680, 118.000], ["M9", 425.680, 125.000], ["M9", 425.680, 132.000], ["M9", 475.680, 118.000], ["M9", 475.680, 125.000], ["M9", 475.680, 132.000], ["M9", 525.680, 118.000], ["M9", 525.680, 125.000], ["M9", 525.680, 132.000], ["M9", 575.680, 118.000], ["M9", 575.680, 125.000], ["M9", 575.680, 132.000], ["M9", 625.680, 118.000], ["M9", 625.680, 125.000], ["M9", 625.680, 132.000], ["M9", 675.680, 118.000], ["M9", 675.680, 125.000], ["M9", 675.680, 132.000], ["M9", 725.680, 118.000], ["M9", 725.680, 125.000], ["M9", 725.680, 132.000], ["M9", 775.680, 118.000], ["M9", 775.680, 125.000], ["M9", 775.680, 132.000], ["M9", 25.680, 168.000], ["M9", 25.680, 175.000], ["M9", 25.680, 182.000], ["M9", 75.680, 168.000], ["M9", 75.680, 175.000], ["M9", 75.680, 182.000], ["M9", 125.680, 168.000], ["M9", 125.680, 175.000], ["M9", 125.680, 182.000], ["M9", 175.680, 168.000], ["M9", 175.680, 175.000], ["M9", 175.680, 182.000], ["M9", 225.680, 168.000], ["M9", 225.680, 175.000], ["M9", 225.680, 182.000], ["M9", 275.680, 168.000], ["M9", 275.680, 175.000], ["M9", 275.680, 182.000], ["M9", 325.680, 168.000], ["M9", 325.680, 175.000], ["M9", 325.680, 182.000], ["M9", 375.680, 168.000], ["M9", 375.680, 175.000], ["M9", 375.680, 182.000], ["M9", 425.680, 168.000], ["M9", 425.680, 175.000], ["M9", 425.680, 182.000], ["M9", 475.680, 168.000], ["M9", 475.680, 175.000], ["M9", 475.680, 182.000], ["M9", 525.680, 168.000], ["M9", 525.680, 175.000], ["M9", 525.680, 182.000], ["M9", 575.680, 168.000], ["M9", 575.680, 175.000], ["M9", 575.680, 182.000], ["M9", 625.680, 168.000], ["M9", 625.680, 175.000], ["M9", 625.680, 182.000], ["M9", 675.680, 168.000], ["M9", 675.680, 175.000], ["M9", 675.680, 182.000], ["M9", 725.680, 168.000], ["M9", 725.680, 175.000], ["M9", 725.680, 182.000], ["M9", 775.680, 168.000], ["M9", 775.680, 175.000], ["M9", 775.680, 182.000], ["M9", 25.680, 218.000], ["M9", 25.680, 225.000], ["M9", 25.680, 232.000], ["M9", 75.680, 218.000], ["M9", 75.680, 225.000], ["M9", 75.680, 232.000], ["M9", 125.680, 218.000], ["M9", 125.680, 225.000], ["M9", 125.680, 232.000], ["M9", 175.680, 218.000], ["M9", 175.680, 225.000], ["M9", 175.680, 232.000], ["M9", 225.680, 218.000], ["M9", 225.680, 225.000], ["M9", 225.680, 232.000], ["M9", 275.680, 218.000], ["M9", 275.680, 225.000], ["M9", 275.680, 232.000], ["M9", 325.680, 218.000], ["M9", 325.680, 225.000], ["M9", 325.680, 232.000], ["M9", 375.680, 218.000], ["M9", 375.680, 225.000], ["M9", 375.680, 232.000], ["M9", 425.680, 218.000], ["M9", 425.680, 225.000], ["M9", 425.680, 232.000], ["M9", 475.680, 218.000], ["M9", 475.680, 225.000], ["M9", 475.680, 232.000], ["M9", 525.680, 218.000], ["M9", 525.680, 225.000], ["M9", 525.680, 232.000], ["M9", 575.680, 218.000], ["M9", 575.680, 225.000], ["M9", 575.680, 232.000], ["M9", 625.680, 218.000], ["M9", 625.680, 225.000], ["M9", 625.680, 232.000], ["M9", 675.680, 218.000], ["M9", 675.680, 225.000], ["M9", 675.680, 232.000], ["M9", 725.680, 218.000], ["M9", 725.680, 225.000], ["M9", 725.680, 232.000], ["M9", 775.680, 218.000], ["M9", 775.680, 225.000], ["M9", 775.680, 232.000], ["M9", 25.680, 268.000], ["M9", 25.680, 275.000], ["M9", 25.680, 282.000], ["M9", 75.680, 268.000], ["M9", 75.680, 275.000], ["M9", 75.680, 282.000], ["M9", 125.680, 268.000], ["M9", 125.680, 275.000], ["M9", 125.680, 282.000], ["M9", 175.680, 268.000], ["M9", 175.680, 275.000], ["M9", 175.680, 282.000], ["M9", 225.680, 268.000], ["M9", 225.680, 275.000], ["M9", 225.680, 282.000], ["M9", 275.680, 268.000], ["M9", 275.680, 275.000], ["M9", 275.680, 282.000], ["M9", 325.680, 268.000], ["M9", 325.680, 275.000], ["M9", 325.680, 282.000], ["M9", 375.680, 268.000], ["M9", 375.680, 275.000], ["M9", 375.680, 282.000], ["M9", 425.680, 268.000], ["M9", 425.680, 275.000], ["M9", 425.680, 282.000], ["M9", 475.680, 268.000], ["M9", 475.680, 275.000], ["M9", 475.680, 282.000], ["M9", 525.680, 268.000], ["M9", 525.680, 275.000], ["M9", 525.680, 282.000], ["M9", 575.680, 268.000], ["M9", 575.680, 275.000], ["M9", 575.680, 282.000], ["M9", 625.680, 268.000], ["M9", 625.680, 275.000], ["M9", 625.680, 282.000], ["M9", 675.680, 268.000], ["M9", 675.680, 275.000], ["M9", 675.680, 282.000], ["M9", 725.680, 268.000], ["M9", 725.680, 275.000], ["M9", 725.680, 282.000], ["M9", 775.680, 268.000], ["M9", 775.680, 275.000], ["M9", 775.680, 282.000], ["M9", 25.680, 318.000], ["M9", 25.680, 325.000], ["M9", 25.680, 332.000], ["M9", 75.680, 318.000], ["M9", 75.680, 325.000], ["M9", 75.680, 332.000], ["M9", 125.680, 318.000], ["M9", 125.680, 325.000], ["M9", 125.680, 332.000], ["M9", 175.680, 318.000], ["M9", 175.680, 325.000], ["M9", 175.680, 332.000], ["M9", 225.680, 318.000], ["M9", 225.680, 325.000], ["M9", 225.680, 332.000], ["M9", 275.680, 318.000], ["M9", 275.680, 325.000], ["M9", 275.680, 332.000], ["M9", 325.680, 318.000], ["M9", 325.680, 325.000], ["M9", 325.680, 332.000], ["M9", 375.680, 318.000], ["M9", 375.680, 325.000], ["M9", 375.680, 332.000], ["M9", 425.680, 318.000], ["M9", 425.680, 325.000], ["M9", 425.680, 332.000], ["M9", 475.680, 318.000], ["M9", 475.680, 325.000], ["M9", 475.680, 332.000], ["M9", 525.680, 318.000], ["M9", 525.680, 325.000], ["M9", 525.680, 332.000], ["M9", 575.680, 318.000], ["M9", 575.680, 325.000], ["M9", 575.680, 332.000], ["M9", 625.680, 318.000], ["M9", 625.680, 325.000], ["M9", 625.680, 332.000], ["M9", 675.680, 318.000], ["M9", 675.680, 325.000], ["M9", 675.680, 332.000], ["M9", 725.680, 318.000], ["M9", 725.680, 325.000], ["M9", 725.680, 332.000], ["M9", 775.680, 318.000], ["M9", 775.680, 325.000], ["M9", 775.680, 332.000], ["M9", 25.680, 368.000], ["M9", 25.680, 375.000], ["M9", 25.680, 382.000], ["M9", 75.680, 368.000], ["M9", 75.680, 375.000], ["M9", 75.680, 382.000], ["M9", 125.680, 368.000], ["M9", 125.680, 375.000], ["M9", 125.680, 382.000], ["M9", 175.680, 368.000], ["M9", 175.680, 375.000], ["M9", 175.680, 382.000], ["M9", 225.680, 368.000], ["M9", 225.680, 375.000], ["M9", 225.680, 382.000], ["M9", 275.680, 368.000], ["M9", 275.680, 375.000], ["M9", 275.680, 382.000], ["M9", 325.680, 368.000], ["M9", 325.680, 375.000], ["M9", 325.680, 382.000], ["M9", 375.680, 368.000], ["M9", 375.680, 375.000], ["M9", 375.680, 382.000], ["M9", 425.680, 368.000], ["M9", 425.680, 375.000], ["M9", 425.680, 382.000], ["M9", 475.680, 368.000], ["M9", 475.680, 375.000], ["M9", 475.680, 382.000], ["M9", 525.680, 368.000], ["M9", 525.680, 375.000], ["M9", 525.680, 382.000], ["M9", 575.680, 368.000], ["M9", 575.680, 375.000], ["M9", 575.680, 382.000], ["M9", 625.680, 368.000], ["M9", 625.680, 375.000], ["M9", 625.680, 382.000], ["M9", 675.680, 368.000], ["M9", 675.680, 375.000], ["M9", 675.680, 382.000], ["M9", 725.680, 368.000], ["M9", 725.680, 375.000], ["M9", 725.680, 382.000], ["M9", 775.680, 368.000], ["M9", 775.680, 375.000], ["M9", 775.680, 382.000], ["M9", 25.680, 418.000], ["M9", 25.680, 425.000], ["M9", 25.680, 432.000], ["M9", 75.680, 418.000], ["M9", 75.680, 425.000], ["M9", 75.680, 432.000], ["M9", 125.680, 418.000], ["M9", 125.680, 425.000], ["M9", 125.680, 432.000], ["M9", 175.680, 418.000], ["M9", 175.680, 425.000], ["M9", 175.680, 432.000], ["M9", 225.680, 418.000], ["M9", 225.680, 425.000], ["M9", 225.680, 432.000], ["M9", 275.680, 418.000], ["M9", 275.680, 425.000], ["M9", 275.680, 432.000], ["M9", 325.680, 418.000], ["M9", 325.680, 425.000], ["M9", 325.680, 432.000], ["M9", 375.680, 418.000], ["M9", 375.680, 425.000], ["M9", 375.680, 432.000], ["M9", 425.680, 418.000], ["M9", 425.680, 425.000], ["M9", 425.680, 432.000], ["M9", 475.680, 418.000], ["M9", 475.680, 425.000], ["M9", 475.680, 432.000], ["M9", 525.680, 418.000], ["M9", 525.680, 425.000], ["M9", 525.680, 432.000], ["M9", 575.680, 418.000], ["M9", 575.680, 425.000], ["M9", 575.680, 432.000], ["M9", 625.680, 418.000], ["M9", 625.680, 425.000], ["M9", 625.680, 432.000], ["M9", 675.680, 418.000], ["M9", 675.680, 425.000], ["M9", 675.680, 432.000], ["M9", 725.680, 418.000], ["M9", 725.680, 425.000], ["M9", 725.680, 432.000], ["M9", 775.680, 418.000], ["M9", 775.680, 425.000], ["M9", 775.680, 432.000], ["M9", 25.680, 468.000], ["M9", 25.680, 475.000], ["M9", 25.680, 482.000], ["M9", 75.680, 468.000], ["M9", 75.680, 475.000], ["M9", 75.680, 482.000], ["M9", 125.680, 468.000], ["M9", 125.680, 475.000], ["M9", 125.680, 482.000], ["M9", 175.680, 468.000], ["M9", 175.680, 475.000], ["M9", 175.680, 482.000], ["M9", 225.680, 468.000], ["M9", 225.680, 475.000], ["M9", 225.680, 482.000], ["M9", 275.680, 468.000], ["M9", 275.680, 475.000], ["M9", 275.680, 482.000], ["M9", 325.680, 468.000], ["M9", 325.680, 475.000], ["M9", 325.680, 482.000], ["M9", 375.680, 468.000], ["M9", 375.680, 475.000], ["M9", 375.680, 482.000], ["M9", 425.680, 468.000], ["M9", 425.680, 475.000], ["M9", 425.680, 482.000], ["M9", 475.680, 468.000], ["M9", 475.680, 475.000], ["M9", 475.680, 482.000], ["M9", 525.680, 468.000], ["M9", 525.680, 475.000], ["M9", 525.680, 482.000], ["M9", 575.680, 468.000], ["M9", 575.680, 475.000], ["M9", 575.680, 482.000], ["M9", 625.680, 468.000], ["M9", 625.680, 475.000], ["M9", 625.680, 482.000], ["M9", 675.680, 468.000], ["M9", 675.680, 475.000], ["M9", 675.680, 482.000], ["M9", 725.680, 468.000], ["M9", 725.680, 475.000], ["M9", 725.680, 482.000], ["M9", 775.680, 468.000], ["M9", 775.680, 475.000], ["M9", 775.680, 482.000]]
VSS = [["M9", 43.080, 43.000], ["M9", 43.080, 50.000], ["M9", 43.080, 57.000], ["M9", 53.080, 43.000], ["M9", 53.080, 50.000], ["M9", 53.080, 57.000], ["M9", 93.080, 43.000], ["M9", 93.080, 50.000], ["M9", 93.080, 57.000], ["M9", 103.080, 43.000], ["M9", 103.080, 50.000], ["M9", 103.080, 57.000], ["M9", 143.080, 43.000], ["M9", 143.080, 50.000], ["M9", 143.080, 57.000], ["M9", 153.080, 43.000], ["M9", 153.080, 50.000], ["M9", 153.080, 57.000], ["M9", 193.080, 43.000], ["M9", 193.080, 50.000], ["M9", 193.080, 57.000], ["M9", 203.080, 43.000], ["M9", 203.080, 50.000], ["M9", 203.080, 57.000], ["M9", 243.080, 43.000], ["M9", 243.080, 50.000], ["M9", 243.080, 57.000], ["M9", 253.080, 43.000], ["M9", 253.080, 50.000], ["M9", 253.080, 57.000], ["M9", 293.080, 43.000], ["M9", 293.080, 50.000], ["M9", 293.080, 57.000], ["M9", 303.080, 43.000], ["M9", 303.080, 50.000], ["M9", 303.080, 57.000], ["M9", 343.080, 43.000], ["M9", 343.080, 50.000], ["M9", 343.080, 57.000], ["M9", 353.080, 43.000], ["M9", 353.080, 50.000], ["M9", 353.080, 57.000], ["M9", 393.080, 43.000], ["M9", 393.080, 50.000], ["M9", 393.080, 57.000], ["M9", 403.080, 43.000], ["M9", 403.080, 50.000], ["M9", 403.080, 57.000], ["M9", 443.080, 43.000], ["M9", 443.080, 50.000], ["M9", 443.080, 57.000], ["M9", 453.080, 43.000], ["M9", 453.080, 50.000], ["M9", 453.080, 57.000], ["M9", 493.080, 43.000], ["M9", 493.080, 50.000], ["M9", 493.080, 57.000], ["M9", 503.080, 43.000], ["M9", 503.080, 50.000], ["M9", 503.080, 57.000], ["M9", 543.080, 43.000], ["M9", 543.080, 50.000], ["M9", 543.080, 57.000], ["M9", 553.080, 43.000], ["M9", 553.080, 50.000], ["M9", 553.080, 57.000], ["M9", 593.080, 43.000], ["M9", 593.080, 50.000], ["M9", 593.080, 57.000], ["M9", 603.080, 43.000], ["M9", 603.080, 50.000], ["M9", 603.080, 57.000], ["M9", 643.080, 43.000], ["M9", 643.080, 50.000], ["M9", 643.080, 57.000], ["M9", 653.080, 43.000], ["M9", 653.080, 50.000], ["M9", 653.080, 57.000], ["M9", 693.080, 43.000], ["M9", 693.080, 50.000], ["M9", 693.080, 57.000], ["M9", 703.080, 43.000], ["M9", 703.080, 50.000], ["M9", 703.080, 57.000], ["M9", 743.080, 43.000], ["M9", 743.080, 50.000], ["M9", 743.080, 57.000], ["M9", 753.080, 43.000], ["M9", 753.080, 50.000], ["M9", 753.080, 57.000], ["M9", 43.080, 93.000], ["M9", 43.080, 100.000], ["M9", 43.080, 107.000], ["M9", 53.080, 93.000], ["M9", 53.080, 100.000], ["M9", 53.080, 107.000], ["M9", 93.080, 93.000], ["M9", 93.080, 100.000], ["M9", 93.080, 107.000], ["M9", 103.080, 93.000], ["M9", 103.080, 100.000], ["M9", 103.080, 107.000], ["M9", 143.080, 93.000], ["M9", 143.080, 100.000], ["M9", 143.080, 107.000], ["M9", 153.080, 93.000], ["M9", 153.080, 100.000], ["M9", 153.080, 107.000], ["M9", 193.080, 93.000], ["M9", 193.080, 100.000], ["M9", 193.080, 107.000], ["M9", 203.080, 93.000], ["M9", 203.080, 100.000], ["M9", 203.080, 107.000], ["M9", 243.080, 93.000], ["M9", 243.080, 100.000], ["M9", 243.080, 107.000], ["M9", 253.080, 93.000], ["M9", 253.080, 100.000], ["M9", 253.080, 107.000], ["M9", 293.080, 93.000], ["M9", 293.080, 100.000], ["M9", 293.080, 107.000], ["M9", 303.080, 93.000], ["M9", 303.080, 100.000], ["M9", 303.080, 107.000], ["M9", 343.080, 93.000], ["M9", 343.080, 100.000], ["M9", 343.080, 107.000], ["M9", 353.080, 93.000], ["M9", 353.080, 100.000], ["M9", 353.080, 107.000], ["M9", 393.080, 93.000], ["M9", 393.080, 100.000], ["M9", 393.080, 107.000], ["M9", 403.080, 93.000], ["M9", 403.080, 100.000], ["M9", 403.080, 107.000], ["M9", 443.080, 93.000], ["M9", 443.080, 100.000], ["M9", 443.080, 107.000], ["M9", 453.080, 93.000], ["M9", 453.080, 100.000], ["M9", 453.080, 107.000], ["M9", 493.080, 93.000], ["M9", 493.080, 100.000], ["M9", 493.080, 107.000], ["M9", 503.080, 93.000], ["M9", 503.080, 100.000], ["M9", 503.080, 107.000], ["M9", 543.080, 93.000], ["M9", 543.080, 100.000], ["M9", 543.080, 107.000], ["M9", 553.080, 93.000], ["M9", 553.080, 100.000], ["M9", 553.080, 107.000], ["M9", 593.080, 93.000], ["M9", 593.080, 100.000], ["M9", 593.080, 107.000], ["M9", 603.080, 93.000], ["M9", 603.080, 100.000], ["M9", 603.080, 107.000], ["M9", 643.080, 93.000], ["M9", 643.080, 100.000], ["M9", 643.080, 107.000], ["M9", 653.080, 93.000], ["M9", 653.080, 100.000], ["M9", 653.080, 107.000], ["M9", 693.080, 93.000], ["M9", 693.080, 100.000], ["M9", 693.080, 107.000], ["M9", 703.080, 93.000], ["M9", 703.080, 100.000], ["M9", 703.080, 107.000], ["M9", 743.080, 93.000], ["M9", 743.080, 100.000], ["M9", 743.080, 107.000], ["M9", 753.080, 93.000], ["M9", 753.080, 100.000], ["M9", 753.080, 107.000], ["M9", 43.080, 143.000], ["M9", 43.080, 150.000], ["M9", 43.080, 157.000], ["M9", 53.080, 143.000], ["M9", 53.080, 150.000], ["M9", 53.080, 157.000], ["M9", 93.080, 143.000], ["M9", 93.080, 150.000], ["M9", 93.080, 157.000], ["M9", 103.080, 143.000], ["M9", 103.080, 150.000], ["M9", 103.080, 157.000], ["M9", 143.080, 143.000], ["M9", 143.080, 150.000], ["M9", 143.080, 157.000], ["M9", 153.080, 143.000], ["M9", 153.080, 150.000], ["M9", 153.080, 157.000], ["M9", 193.080, 143.000], ["M9", 193.080, 150.000], ["M9", 193.080, 157.000], ["M9", 203.080, 143.000], ["M9", 203.080, 150.000], ["M9", 203.080, 157.000], ["M9", 243.080, 143.000], ["M9", 243.080, 150.000], ["M9", 243.080, 157.000], ["M9", 253.080, 143.000], ["M9", 253.080, 150.000], ["M9", 253.080, 157.000], ["M9", 293.080, 143.000], ["M9", 293.080, 150.000], ["M9", 293.080, 157.000], ["M9", 303.080, 143.000], ["M9", 303.080, 150.000], ["M9", 303.080, 157.000], ["M9", 343.080, 143.000], ["M9", 343.080, 150.000], ["M9", 343.080, 157.000], ["M9", 353.080, 143.000], ["M9", 353.080, 150.000], ["M9", 353.080, 157.000], ["M9", 393.080, 143.000], ["M9", 393.080, 150.000], ["M9", 393.080, 157.000], ["M9", 403.080, 143.000], ["M9", 403.080, 150.000], ["M9", 403.080, 157.000], ["M9", 443.080, 143.000], ["M9", 443.080, 150.000], ["M9", 443.080, 157.000], ["M9", 453.080, 143.000], ["M9", 453.080, 150.000], ["M9", 453.080, 157.000], ["M9", 493.080, 143.000], ["M9", 493.080, 150.000], ["M9", 493.080, 157.000], ["M9", 503.080, 143.000], ["M9", 503.080, 150.000], ["M9", 503.080, 157.000], ["M9", 543.080, 143.000], ["M9", 543.080, 150.000], ["M9", 543.080, 157.000], ["M9", 553.080, 143.000], ["M9", 553.080, 150.000], ["M9", 553.080, 157.000], ["M9", 593.080, 143.000], ["M9", 593.080, 150.000], ["M9", 593.080, 157.000], ["M9", 603.080, 143.000], ["M9", 603.080, 150.000], ["M9", 603.080, 157.000], ["M9", 643.080, 143.000], ["M9", 643.080, 150.000], ["M9", 643.080, 157.000], ["M9", 653.080, 143.000], ["M9", 653.080, 150.000], ["M9", 653.080, 157.000], ["M9", 693.080, 143.000], ["M9", 693.080, 150.000], ["M9", 693.080, 157.000], ["M9", 703.080, 143.000], ["M9", 703.080, 150.000], ["M9", 703.080, 157.000], ["M9", 743.080, 143.000], ["M9", 743.080, 150.000], ["M9", 743.080, 157.000], ["M9", 753.080, 143.000], ["M9", 753.080, 150.000], ["M9", 753.080, 157.000], ["M9", 43.080, 193.000], ["M9", 43.080, 200.000], ["M9", 43.080, 207.000], ["M9", 53.080, 193.000], ["M9", 53.080, 200.000], ["M9", 53.080, 207.000], ["M9", 93.080, 193.000], ["M9", 93.080, 200.000], ["M9", 93.080, 207.000], ["M9", 103.080, 193.000], ["M9", 103.080, 200.000], ["M9", 103.080, 207.000], ["M9", 143.080, 193.000], ["M9", 143.080, 200.000], ["M9", 143.080, 207.000], ["M9", 153.080, 193.000], ["M9", 153.080, 200.000], ["M9", 153.080, 207.000], ["M9", 193.080, 193.000], ["M9", 193.080, 200.000], ["M9", 193.080, 207.000], ["M9", 203.080, 193.000], ["M9", 203.080, 200.000], ["M9", 203.080, 207.000], ["M9", 243.080, 193.000], ["M9", 243.080, 200.000], ["M9", 243.080, 207.000], ["M9", 253.080, 193.000], ["M9", 253.080, 200.000], ["M9", 253.080, 207.000], ["M9", 293.080, 193.000], ["M9", 293.080, 200.000], ["M9", 293.080, 207.000], ["M9", 303.080, 193.000], ["M9", 303.080, 200.000], ["M9", 303.080, 207.000], ["M9", 343.080, 193.000], ["M9", 343.080, 200.000], ["M9", 343.080, 207.000], ["M9", 353.080, 193.000], ["M9", 353.080, 200.000], ["M9", 353.080, 207.000], ["M9", 393.080, 193.000], ["M9", 393.080, 200.000], ["M9", 393.080, 207.000], ["M9", 403.080, 193.000], ["M9", 403.080, 200.000], ["M9", 403.080, 207.000], ["M9", 443.080, 193.000], ["M9", 443.080, 200.000], ["M9", 443.080, 207.000], ["M9", 453.080, 193.000], ["M9", 453.080, 200.000], ["M9", 453.080, 207.000], ["M9", 493.080, 193.000], ["M9", 493.080, 200.000], ["M9", 493.080, 207.000], ["M9", 503.080, 193.000], ["M9", 503.080, 200.000], ["M9", 503.080, 207.000], ["M9", 543.080, 193.000], ["M9", 543.080, 200.000], ["M9", 543.080, 207.000], ["M9", 553.080, 193.000], ["M9", 553.080, 200.000], ["M9", 553.080, 207.000], ["M9", 593.080, 193.000], ["M9", 593.080, 200.000], ["M9", 593.080, 207.000], ["M9", 603.080, 193.000], ["M9", 603.080, 200.000], ["M9", 603.080, 207.000], ["M9", 643.080, 193.000], ["M9", 643.080, 200.000], ["M9", 643.080, 207.000], ["M9", 653.080, 193.000], ["M9", 653.080, 200.000], ["M9", 653.080, 207.000], ["M9", 693.080, 193.000], ["M9", 693.080, 200.000], ["M9", 693.080, 207.000], ["M9", 703.080, 193.000], ["M9", 703.080, 200.000], ["M9", 703.080, 207.000], ["M9", 743.080, 193.000], ["M9", 743.080, 200.000], ["M9", 743.080, 207.000], ["M9", 753.080, 193.000], ["M9", 753.080, 200.000], ["M9", 753.080, 207.000], ["M9", 43.080, 243.000], ["M9", 43.080, 250.000], ["M9", 43.080, 257.000], ["M9", 53.080, 243.000], ["M9", 53.080, 250.000], ["M9", 53.080, 257.000], ["M9", 93.080, 243.000], ["M9", 93.080, 250.000], ["M9", 93.080, 257.000], ["M9", 103.080, 243.000], ["M9", 103.080, 250.000], ["M9", 103.080, 257.000], ["M9", 143.080, 243.000], ["M9", 143.080, 250.000], ["M9", 143.080, 257.000], ["M9", 153.080, 243.000], ["M9", 153.080, 250.000], ["M9", 153.080, 257.000], ["M9", 193.080, 243.000], ["M9", 193.080, 250.000], ["M9", 193.080, 257.000], ["M9", 203.080, 243.000], ["M9", 203.080, 250.000], ["M9", 203.080, 257.000], ["M9", 243.080, 243.000], ["M9", 243.080, 250.000], ["M9", 243.080, 257.000], ["M9", 253.080, 243.000], ["M9", 253.080, 250.000], ["M9", 253.080, 257.000], ["M9", 293.080, 243.000], ["M9", 293.080, 250.000], ["M9", 293.080, 257.000], ["M9", 303.080, 243.000], ["M9", 303.080, 250.000], ["M9", 303.080, 257.000], ["M9", 343.080, 243.000], ["M9", 343.080, 250.000], ["M9", 343.080, 257.000], ["M9", 353.080, 243.000], ["M9", 353.080, 250.000], ["M9", 353.080, 257.000], ["M9", 393.080, 243.000], ["M9", 393.080, 250.000], ["M9", 393.080, 257.000], ["M9", 403.080, 243.000], ["M9", 403.080, 250.000], ["M9", 403.080, 257.000], ["M9", 443.080, 243.000], ["M9", 443.080, 250.000], ["M9", 443.080, 257.000], ["M9", 453.080, 243.000], ["M9", 453.080, 250.000], ["M9", 453.080, 257.000], ["M9", 493.080, 243.000], ["M9", 493.080, 250.000], ["M9", 493.080, 257.000], ["M9", 503.080, 243.000], ["M9", 503.080, 250.000], ["M9", 503.080, 257.000], ["M9", 543.080, 243.000], ["M9", 543.080, 250.000], ["M9", 543.080, 257.000], ["M9", 553.080, 243.000], ["M9", 553.080, 250.000], ["M9", 553.080, 257.000], ["M9", 593.080, 243.000], ["M9", 593.080, 250.000], ["M9", 593.080, 257.000], ["M9", 603.080, 243.000], ["M9", 603.080, 250.000], ["M9", 603.080, 257.000], ["M9", 643.080, 243.000], ["M9", 643.080, 250.000], ["M9", 643.080, 257.000], ["M9", 653.080, 243.000], ["M9", 653.080, 250.000], ["M9", 653.080, 257.000], ["M9", 693.080, 243.000], ["M9", 693.080, 250.000], ["M9", 693.080, 257.000], ["M9", 703.080, 243.000], ["M9", 703.080, 250.000], ["M9", 703.080, 257.000], ["M9", 743.080, 243.000], ["M9", 743.080, 250.000], ["M9", 743.080, 257.000], ["M9", 753.080, 243.000], ["M9", 753.080, 250.000], ["M9", 753.080, 257.000], ["M9", 43.080, 293.000], ["M9", 43.080, 300.000], ["M9", 43.080, 307.000], ["M9", 53.080, 293.000], ["M9", 53.080, 300.000], ["M9", 53.080, 307.000], ["M9", 93.080, 293.000], ["M9", 93.080, 300.000], ["M9", 93.080, 307.000], ["M9", 103.080, 293.000], ["M9", 103.080, 300.000], ["M9", 103.080, 307.000], ["M9", 143.080, 293.000], ["M9", 143.080, 300.000], ["M9", 143.080, 307.000], ["M9", 153.080, 293.000], ["M9", 153.080, 300.000], ["M9", 153.080, 307.000], ["M9", 193.080, 293.000], ["M9", 193.080, 300.000], ["M9", 193.080, 307.000], ["M9", 203.080, 293.000], ["M9", 203.080, 300.000], ["M9", 203.080, 307.000], ["M9", 243.080, 293.000], ["M9", 243.080, 300.000], ["M9", 243.080, 307.000], ["M9", 253.080, 293.000], ["M9", 253.080, 300.000], ["M9", 253.080, 307.000], ["M9", 293.080, 293.000], ["M9", 293.080, 300.000], ["M9", 293.080, 307.000], ["M9", 303.080, 293.000], ["M9", 303.080, 300.000], ["M9", 303.080, 307.000], ["M9", 343.080, 293.000], ["M9", 343.080, 300.000], ["M9", 343.080, 307.000], ["M9", 353.080, 293.000], ["M9", 353.080, 300.000], ["M9", 353.080, 307.000], ["M9", 393.080, 293.000], ["M9", 393.080, 300.000], ["M9", 393.080, 307.000], ["M9", 403.080, 293.000], ["M9", 403.080, 300.000], ["M9", 403.080, 307.000], ["M9", 443.080, 293.000], ["M9", 443.080, 300.000], ["M9", 443.080, 307.000], ["M9", 453.080, 293.000], ["M9", 453.080, 300.000], ["M9", 453.080, 307.000], ["M9", 493.080, 293.000], ["M9", 493.080, 300.000], ["M9", 493.080, 307.000], ["M9", 503.080, 293.000], ["M9", 503.080, 300.000], ["M9", 503.080, 307.000], ["M9", 543.080, 293.000], ["M9", 543.080, 300.000], ["M9", 543.080, 307.000], ["M9", 553.080, 293.000], ["M9", 553.080, 300.000], ["M9", 553.080, 307.000], ["M9", 593.080, 293.000], ["M9", 593.080, 300.000], ["M9", 593.080, 307.000], ["M9", 603.080, 293.000], ["M9", 603.080, 300.000], ["M9", 603.080, 307.000], ["M9", 643.080, 293.000], ["M9", 643.080, 300.000], ["M9", 643.080, 307.000], ["M9", 653.080, 293.000], ["M9", 653.080, 300.000], ["M9", 653.080, 307.000], ["M9", 693.080, 293.000], ["M9", 693.080, 300.000], ["M9", 693.080, 307.000], ["M9", 703.080, 293.000], ["M9", 703.080, 300.000], ["M9", 703.080, 307.000], ["M9", 743.080, 293.000], ["M9", 743.080, 300.000], ["M9", 743.080, 307.000], ["M9", 753.080, 293.000], ["M9", 753.080, 300.000], ["M9", 753.080, 307.000], ["M9", 43.080, 343.000], ["M9", 43.080, 350.000], ["M9", 43.080, 357.000], ["M9", 53.080, 343.000], ["M9", 53.080, 350.000], ["M9", 53.080, 357.000], ["M9", 93.080, 343.000], ["M9", 93.080, 350.000], ["M9", 93.080, 357.000], ["M9", 103.080, 343.000], ["M9", 103.080, 350.000], ["M9", 103.080, 357.000], ["M9", 143.080, 343.000], ["M9", 143.080, 350.000], ["M9", 143.080, 357.000], ["M9", 153.080, 343.000], ["M9", 153.080, 350.000], ["M9", 153.080, 357.000], ["M9", 193.080, 343.000], ["M9", 193.080, 350.000], ["M9", 193.080, 357.000], ["M9", 203.080, 343.000], ["M9", 203.080, 350.000], ["M9", 203.080, 357.000], ["M9", 243.080, 343.000], ["M9", 243.080, 350.000], ["M9", 243.080, 357.000], ["M9", 253.080, 343.000], ["M9", 253.080, 350.000], ["M9", 253.080, 357.000], ["M9", 293.080, 343.000], ["M9", 293.080, 350.000], ["M9", 293.080, 357.000], ["M9", 303.080, 343.000], ["M9", 303.080, 350.000], ["M9", 303.080, 357.000], ["M9", 343.080, 343.000], ["M9", 343.080, 350.000], ["M9", 343.080, 357.000], ["M9", 353.080, 343.000], ["M9", 353.080, 350.000], ["M9", 353.080, 357.000], ["M9", 393.080, 343.000], ["M9", 393.080, 350.000], ["M9", 393.080, 357.000], ["M9", 403.080, 343.000], ["M9", 403.080, 350.000], ["M9", 403.080, 357.000], ["M9", 443.080, 343.000], ["M9", 443.080, 350.000], ["M9", 443.080, 357.000], ["M9", 453.080, 343.000], ["M9", 453.080, 350.000], ["M9", 453.080, 357.000], ["M9", 493.080, 343.000], ["M9", 493.080, 350.000], ["M9", 493.080, 357.000], ["M9", 503.080, 343.000], ["M9", 503.080, 350.000], ["M9", 503.080, 357.000], ["M9", 543.080, 343.000], ["M9", 543.080, 350.000], ["M9", 543.080, 357.000], ["M9", 553.080, 343.000], ["M9", 553.080, 350.000], ["M9", 553.080, 357.000], ["M9", 593.080, 343.000], ["M9", 593.080, 350.000], ["M9", 593.080, 357.000], ["M9", 603.080, 343.000], ["M9", 603.080, 350.000], ["M9", 603.080, 357.000], ["M9", 643.080, 343.000], ["M9", 643.080, 350.000], ["M9", 643.080, 357.000], ["M9", 653.080, 343.000], ["M9", 653.080, 350.000], ["M9", 653.080, 357.000], ["M9", 693.080, 343.000], ["M9", 693.080, 350.000], ["M9", 693.080, 357.000], ["M9", 703.080, 343.000], ["M9", 703.080, 350.000], ["M9", 703.080, 357.000], ["M9", 743.080, 343.000], ["M9", 743.080, 350.000], ["M9", 743.080, 357.000], ["M9", 753.080, 343.000], ["M9", 753.080, 350.000], ["M9", 753.080, 357.000], ["M9", 43.080, 393.000], ["M9", 43.080, 400.000], ["M9", 43.080, 407.000], ["M9", 53.080, 393.000], ["M9", 53.080, 400.000], ["M9", 53.080, 407.000], ["M9", 93.080, 393.000], ["M9", 93.080, 400.000], ["M9", 93.080, 407.000], ["M9", 103.080, 393.000], ["M9", 103.080, 400.000], ["M9", 103.080, 407.000], ["M9", 143.080, 393.000], ["M9", 143.080, 400.000], ["M9", 143.080, 407.000], ["M9", 153.080, 393.000], ["M9", 153.080, 400.000], ["M9", 153.080, 407.000], ["M9", 193.080, 393.000], ["M9", 193.080, 400.000], ["M9", 193.080, 407.000], ["M9", 203.080, 393.000], ["M9", 203.080, 400.000], ["M9", 203.080, 407.000], ["M9", 243.080, 393.000], ["M9", 243.080, 400.000], ["M9", 243.080, 407.000], ["M9", 253.080, 393.000], ["M9", 253.080, 400.000], ["M9", 253.080, 407.000], ["M9", 293.080, 393.000], ["M9", 293.080, 400.000], ["M9", 293.080, 407.000], ["M9", 303.080, 393.000], ["M9", 303.080, 400.000], ["M9", 303.080, 407.000], ["M9", 343.080, 393.000], ["M9", 343.080, 400.000], ["M9", 343.080, 407.000], ["M9", 353.080, 393.000], ["M9", 353.080, 400.000], ["M9", 353.080, 407.000], ["M9", 393.080, 393.000], ["M9", 393.080, 400.000], ["M9", 393.080, 407.000], ["M9", 403.080, 393.000], ["M9", 403.080, 400.000], ["M9", 403.080, 407.000], ["M9", 443.080, 393.000], ["M9", 443.080, 400.000], ["M9", 443.080, 407.000], ["M9", 453.080, 393.000], ["M9", 453.080, 400.000], ["M9", 453.080, 407.000], ["M9", 493.080, 393.000], ["M9", 493.080, 400.000], ["M9", 493.080, 407.000], ["M9", 503.080, 393.000], ["M9", 503.080, 400.000], ["M9", 503.080, 407.000], ["M9", 543.080, 393.000], ["M9", 543.080, 400.000], ["M9", 543.080, 407.000], ["M9", 553.080, 393.000], ["M9", 553.080, 400.000], ["M9", 553.080, 407.000], ["M9", 593.080, 393.000], ["M9", 593.080, 400.000], ["M9", 593.080, 407.000], ["M9", 603.080, 393.000], ["M9", 603.080, 400.000], ["M9", 603.080, 407.000], ["M9", 643.080, 393.000], ["M9", 643.080, 400.000], ["M9", 643.080, 407.000], ["M9", 653.080, 393.000], ["M9", 653.080, 400.000], ["M9", 653.080, 407.000], ["M9", 693.080, 393.000], ["M9", 693.080, 400.000], ["M9", 693.080, 407.000], ["M9", 703.080, 393.000], ["M9", 703.080, 400.000], ["M9", 703.080, 407.000], ["M9", 743.080, 393.000], ["M9", 743.080, 400.000], ["M9", 743.080, 407.000], ["M9", 753.080, 393.000], ["M9", 753.080, 400.000], ["M9", 753.080, 407.000], ["M9", 43.080, 443.000], ["M9", 43.080, 450.000], ["M9", 43.080, 457.000], ["M9", 53.080, 443.000], ["M9", 53.080, 450.000], ["M9", 53.080, 457.000], ["M9", 93.080, 443.000], ["M9", 93.080, 450.000], ["M9", 93.080, 457.000], ["M9", 103.080, 443.000], ["M9", 103.080, 450.000], ["M9", 103.080, 457.000], ["M9", 143.080, 443.000], ["M9", 143.080, 450.000], ["M9", 143.080, 457.000], ["M9", 153.080, 443.000], ["M9", 153.080, 450.000], ["M9", 153.080, 457.000], ["M9", 193.080, 443.000], ["M9", 193.080, 450.000], ["M9", 193.080, 457.000], ["M9", 203.080, 443.000], ["M9", 203.080, 450.000], ["M9", 203.080, 457.000], ["M9", 243.080, 443.000], ["M9", 243.080, 450.000], ["M9", 243.080, 457.000], ["M9", 253.080, 443.000], ["M9", 253.080, 450.000], ["M9", 253.080, 457.000], ["M9", 293.080, 443.000], ["M9", 293.080, 450.000], ["M9", 293.080, 457.000], ["M9", 303.080, 443.000], ["M9", 303.080, 450.000], ["M9", 303.080, 457.000], ["M9", 343.080, 443.000], ["M9", 343.080, 450.000], ["M9", 343.080, 457.000], ["M9", 353.080, 443.000], ["M9", 353.080, 450.000], ["M9", 353.080, 457.000], ["M9", 393.080, 443.000], ["M9", 393.080, 450.000], ["M9", 393.080, 457.000], ["M9", 403.080, 443.000], ["M9", 403.080, 450.000], ["M9", 403.080, 457.000], ["M9", 443.080, 443.000], ["M9", 443.080, 450.000], ["M9", 443.080, 457.000], ["M9", 453.080, 443.000], ["M9", 453.080, 450.000], ["M9", 453.080, 457.000], ["M9", 493.080, 443.000], ["M9", 493.080, 450.000], ["M9", 493.080, 457.000], ["M9", 503.080, 443.000], ["M9", 503.080, 450.000], ["M9", 503.080, 457.000], ["M9", 543.080, 443.000], ["M9", 543.080, 450.000], ["M9", 543.080, 457.000], ["M9", 553.080, 443.000], ["M9", 553.080, 450.000], ["M9", 553.080, 457.000], ["M9", 593.080, 443.000], ["M9", 593.080, 450.000], ["M9", 593.080, 457.000], ["M9", 603.080, 443.000], ["M9", 603.080, 450.000], ["M9", 603.080, 457.000], ["M9", 643.080, 443.000], ["M9", 643.080, 450.000], ["M9", 643.080, 457.000], ["M9", 653.080, 443.000], ["M9", 653.080, 450.000], ["M9", 653.080, 457.000], ["M9", 693.080, 443.000], ["M9", 693.080, 450.000], ["M9", 693.080, 457.000], ["M9", 703.080, 443.000], ["M9", 703.080, 450.000], ["M9", 703.080, 457.000], ["M9", 743.080, 443.000], ["M9", 743.080, 450.000], ["M9", 743.080, 457.000], ["M9", 753.080, 443.000], ["M9", 753.080, 450.000], ["M9", 753.080, 457.000], ["M9", 43.080, 493.000], ["M9", 43.080, 500.000], ["M9", 43.080, 507.000], ["M9", 53.080, 493.000], ["M9", 53.080, 500.000], ["M9", 53.080, 507.000], ["M9", 93.080, 493.000], ["M9", 93.080, 500.000], ["M9", 93.080, 507.000], ["M9", 103.080, 493.000], ["M9", 103.080, 500.000], ["M9", 103.080, 507.000], ["M9", 143.080, 493.000], ["M9", 143.080, 500.000], ["M9", 143.080, 507.000], ["M9", 153.080, 493.000], ["M9", 153.080, 500.000], ["M9", 153.080, 507.000], ["M9", 193.080, 493.000], ["M9", 193.080, 500.000], ["M9", 193.080, 507.000], ["M9", 203.080, 493.000], ["M9", 203.080, 500.000], ["M9", 203.080, 507.000], ["M9", 243.080, 493.000], ["M9", 243.080, 500.000], ["M9", 243.080, 507.000], ["M9", 253.080, 493.000], ["M9", 253.080, 500.000], ["M9", 253.080, 507.000], ["M9", 293.080, 493.000], ["M9", 293.080, 500.000], ["M9", 293.080, 507.000], ["M9", 303.080, 493.000], ["M9", 303.080, 500.000], ["M9", 303.080, 507.000], ["M9", 343.080, 493.000], ["M9", 343.080, 500.000], ["M9", 343.080, 507.000], ["M9", 353.080, 493.000], ["M9", 353.080, 500.000], ["M9", 353.080, 507.000], ["M9", 393.080, 493.000], ["M9", 393.080, 500.000], ["M9", 393.080, 507.000], ["M9", 403.080, 493.000], ["M9", 403.080, 500.000], ["M9", 403.080, 507.000], ["M9", 443.080, 493.000], ["M9", 443.080, 500.000], ["M9", 443.080, 507.000], ["M9", 453.080, 493.000], ["M9", 453.080, 500.000], ["M9", 453.080, 507.000], ["M9", 493.080, 493.000], ["M9", 493.080, 500.000], ["M9", 493.080, 507.000], ["M9", 503.080, 493.000], ["M9", 503.080, 500.000], ["M9", 503.080, 507.000], ["M9", 543.080, 493.000], ["M9", 543.080, 500.000], ["M9", 543.080, 507.000], ["M9", 553.080, 493.000], ["M9", 553.080, 500.000], ["M9", 553.080, 507.000], ["M9", 593.080, 493.000], ["M9", 593.080, 500.000], ["M9", 593.080, 507.000], ["M9", 603.080, 493.000], ["M9", 603.080, 500.000], ["M9", 603.080, 507.000], ["M9", 643.080, 493.000], ["M9", 643.080, 500.000], ["M9", 643.080, 507.000], ["M9", 653.080, 493.000], ["M9", 653.080, 500.000], ["M9", 653.080, 507.000], ["M9", 693.080, 493.000], ["M9", 693.080, 500.000], ["M9", 693.080, 507.000], ["M9", 703.080, 493.000], ["M9", 703.080, 500.000], ["M9", 703.080, 507.000], ["M9", 743.080, 493.000], ["M9", 743.080, 500.000], ["M9", 743.080, 507.000], ["M9", 753.080, 493.000], ["M9", 753.080, 500.000], ["M9", 753.080, 507.000]]
