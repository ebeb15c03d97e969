# Release 1.1's outline, from runs F7 to F24
export HUB_DEPTH = 190
