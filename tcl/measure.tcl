namespace eval calamansi {}
